#!/usr/bin/env python3
# ============================================================================
# splice.py
# Changed nets' wiring into the patched layout
# ============================================================================

import argparse
import re
import sys

NET   = re.compile(r"^\s*-\s+(\S+)", re.M)
ROUTE = re.compile(r"\b(?:ROUTED|NEW)\s+(\S+)((?:\s*\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\))+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def nets_of(text):
    start, end = section(text, "NETS")
    entries = {}
    for entry in text[start:end].split(";\n"):
        match = NET.search(entry)
        if match and "- " in entry:
            entries[match.group(1)] = entry[match.start():]
    return entries


def wire_length(entry, units):
    lengths = {}
    for layer, path in ROUTE.findall(entry):
        points = []
        for x, y in POINT.findall(path):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / units
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF that the change starts from")
    parser.add_argument("--patched", required=True, help="DEF after rewiring, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start_text = open(arguments.start).read()
    patched_text = open(arguments.patched).read()
    routed_text = open(arguments.routed).read()
    changed = [line.strip() for line in open(arguments.nets) if line.strip()]
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", start_text).group(1))
    faults = []

    # cells, pins and power wiring of the start
    for name in ("DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS"):
        if name == "DIEAREA":
            same = re.search(r"DIEAREA[^;]*;", start_text).group(0) == re.search(r"DIEAREA[^;]*;", patched_text).group(0)
        else:
            first, last = section(start_text, name)
            after_first, after_last = section(patched_text, name)
            same = start_text[first:last] == patched_text[after_first:after_last]
        print(f"{name:12s} {'unchanged' if same else 'CHANGED'}")
        if not same:
            faults.append(f"{name} differs from the start")

    # nets: only the changed ones may differ
    start_nets = nets_of(start_text)
    patched_nets = nets_of(patched_text)
    routed_nets = nets_of(routed_text)
    others = [name for name in patched_nets if name not in changed and patched_nets[name] != start_nets.get(name)]
    if others:
        faults.append(f"{len(others)} nets outside the change differ from the start: {' '.join(others[:10])}")
    missing = [name for name in changed if name not in routed_nets or "ROUTED" not in routed_nets[name]]
    if missing:
        faults.append(f"{len(missing)} changed nets have no wiring: {' '.join(missing[:10])}")
    if faults:
        for fault in faults:
            print("FAIL", fault)
        sys.exit(1)

    # splice
    first, last = section(patched_text, "NETS")
    body = patched_text[first:last]
    for name in changed:
        body = body.replace(patched_nets[name], routed_nets[name], 1)
    with open(arguments.out, "w") as out:
        out.write(patched_text[:first] + body + patched_text[last:])

    # wire of the changed nets before and after
    before, after = {}, {}
    for name in changed:
        for layer, length in wire_length(start_nets.get(name, ""), units).items():
            before[layer] = before.get(layer, 0.0) + length
        for layer, length in wire_length(routed_nets[name], units).items():
            after[layer] = after.get(layer, 0.0) + length
    print(f"{len(changed)} nets spliced, {len(patched_nets) - len(changed)} held")
    print(f"{'layer':8s} {'before um':>10s} {'after um':>10s}")
    for layer in sorted(set(before) | set(after)):
        print(f"{layer:8s} {before.get(layer, 0.0):10.1f} {after.get(layer, 0.0):10.1f}")
    print(f"{'all':8s} {sum(before.values()):10.1f} {sum(after.values()):10.1f}")


if __name__ == "__main__":
    main()
