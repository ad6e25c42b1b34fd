#!/usr/bin/env python3
# ============================================================================
# spare_coverage.py
# Distance from every standard cell to each spare type
# ============================================================================

import argparse
import re
import sys

import numpy

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(?:PLACED|FIXED|LOCKED|FIRM)"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
MACRO     = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
SIZE      = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
CLASS     = re.compile(r"^\s*CLASS\s+([^;]+);", re.M)
UNITS     = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
NET_PIN   = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

LOGIC_CLASSES = ("CORE",)


def read_masters(lef_files):
    masters = {}
    for path in lef_files:
        for name, body in MACRO.findall(open(path).read()):
            size = SIZE.search(body)
            kind = CLASS.search(body)
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": " ".join(kind.group(1).split()) if kind else "",
            }
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--types", nargs="+", required=True, help="spare cell masters")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--skip", default="", help="masters left out, a regular expression")
    parser.add_argument("--used", help="spares that a fix has wired, one a line, counted as logic")
    parser.add_argument("--take-out", action="store_true",
                        help="also report, for each cluster, the coverage with one of its spares taken out")
    parser.add_argument("--require-take-out", action="store_true",
                        help="fail when a spare taken out leaves a cell beyond the reach of every other spare of its type")
    parser.add_argument("--tie-loads", type=int, metavar="INPUTS",
                        help="also fail when a spare tie cell drives more inputs than this, or none is found")
    parser.add_argument("--distance", type=float, required=True, help="largest distance in um, Manhattan")
    parser.add_argument("--type-distance", nargs="*", default=[], metavar="MASTER=UM",
                        help="a largest distance of its own for a spare type")
    arguments = parser.parse_args()

    masters = read_masters(arguments.lefs)
    used = set()
    if arguments.used:
        used = {line.split()[0] for line in open(arguments.used) if line.strip()}
    text = open(arguments.def_file).read()
    units_match = UNITS.search(text)
    if not units_match:
        sys.exit(f"{arguments.def_file}: no UNITS line")
    units = int(units_match.group(1))

    cells = []
    names = []
    spares = {master: [] for master in arguments.types}
    spare_names = {master: [] for master in arguments.types}
    unknown = set()
    placed = set()
    for name, master, x, y, orient in COMPONENT.findall(text):
        placed.add(name.replace("\\", ""))
        if master not in masters:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        centre = (int(x) / units + width / 2, int(y) / units + height / 2)
        plain = name.replace("\\", "")
        if plain.startswith(arguments.prefix) and plain not in used:
            if master in spares:
                spares[master].append(centre)
                spare_names[master].append(plain)
            continue
        if arguments.skip and re.match(arguments.skip, master):
            continue
        if masters[master]["class"] in LOGIC_CLASSES:
            cells.append(centre)
            names.append(name)
    if unknown:
        sys.exit(f"masters without a LEF: {' '.join(sorted(unknown))}")
    if not cells:
        sys.exit(f"{arguments.def_file}: no standard cells found")
    missing = used - placed
    if missing:
        sys.exit(f"used spares not in the DEF: {' '.join(sorted(missing))}")

    limits = {master: arguments.distance for master in arguments.types}
    for entry in arguments.type_distance:
        master, _, value = entry.partition("=")
        if master not in limits:
            sys.exit(f"--type-distance names {master}, which is not among the spare types")
        limits[master] = float(value)

    points = numpy.array(cells)
    failed = False
    print(f"{len(cells)} standard cells, {len(used)} of them used spares")
    print(f"{'spare type':<26} {'count':>5} {'limit um':>9} {'worst um':>9} {'mean um':>8} {'over':>6}  worst cell")
    for master in arguments.types:
        limit = limits[master]
        found = spares[master]
        if not found:
            print(f"{master:<26} {0:>5} {limit:>9.1f} {'-':>9} {'-':>8} {'-':>6}  no spare of this type")
            failed = True
            continue
        places = numpy.array(found)
        nearest = numpy.full(len(points), numpy.inf)
        for place in places:
            nearest = numpy.minimum(nearest, numpy.abs(points - place).sum(axis=1))
        worst = int(nearest.argmax())
        over = int((nearest > limit).sum())
        failed |= over > 0
        print(f"{master:<26} {len(found):>5} {limit:>9.1f} {nearest[worst]:>9.1f} {nearest.mean():>8.1f} {over:>6}  {names[worst]}")

    print("spare coverage:", "FAIL" if failed else "pass")
    if arguments.take_out or arguments.require_take_out:
        short = take_out(points, spares, spare_names, limits, arguments.require_take_out)
        if arguments.require_take_out:
            print("coverage with one spare taken out:", "FAIL" if short else "pass")
            failed |= short > 0
    if arguments.tie_loads is not None:
        failed |= not tie_fanout(text, masters, arguments.prefix, arguments.tie_loads)
    return 1 if failed else 0


def take_out(points, spares, spare_names, limits, strict):
    # Each cluster's spare of a type is taken out in turn, as a fix would
    # use it. Only under --require-take-out does the result count, and a
    # type with a single spare then leaves every cell out of reach.
    worst_of = {}
    for master, places in spares.items():
        distances = [numpy.abs(points - numpy.array(place)).sum(axis=1) for place in places]
        for index, name in enumerate(spare_names[master]):
            others = [distance for other, distance in enumerate(distances) if other != index]
            if not others:
                if strict:
                    worst_of[name.rsplit("_", 2)[0]] = (float("inf"), len(points), master)
                continue
            nearest = numpy.min(numpy.array(others), axis=0)
            over = int((nearest > limits[master]).sum())
            cluster = name.rsplit("_", 2)[0]
            entry = (float(nearest.max()), over, master)
            if over and (cluster not in worst_of or entry > worst_of[cluster]):
                worst_of[cluster] = entry
    clusters = {name.rsplit("_", 2)[0] for names in spare_names.values() for name in names}
    print()
    print(f"with one spare taken out: {len(worst_of)} of {len(clusters)} clusters leave cells out of reach")
    print(f"{'cluster':<16} {'worst type':<26} {'worst um':>9} {'over':>6}")
    for cluster in sorted(worst_of):
        distance, over, master = worst_of[cluster]
        print(f"{cluster:<16} {master:<26} {distance:>9.1f} {over:>6}")
    return len(worst_of)


def tie_fanout(text, masters, prefix, limit):
    # Inputs on the net of each spare tie cell, from the DEF's nets.
    ties = {}
    for name, master, *_ in COMPONENT.findall(text):
        plain = name.replace("\\", "")
        if plain.startswith(prefix) and masters.get(master, {}).get("class", "").startswith("CORE TIE"):
            ties[plain] = 0
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        print("spare ties: no NETS section")
        return False
    for statement in text[start:end].split(";")[1:]:
        pins = [(component.replace("\\", ""), pin) for component, pin in
                NET_PIN.findall(statement.split("\n+")[0].split(" + ")[0])]
        drivers = [component for component, _ in pins if component in ties]
        for component in drivers:
            ties[component] = len(pins) - len(drivers)
    over = sorted(name for name, loads in ties.items() if loads > limit)
    print()
    if not ties:
        print("spare ties: none found, FAIL")
        return False
    print(f"spare ties: {len(ties)}, at most {max(ties.values())} inputs each, {len(over)} over {limit}, "
          f"{sum(1 for loads in ties.values() if loads == 0)} without a load")
    for name in over:
        print(f"  {name:<32} {ties[name]:>4} inputs")
    print("tie fan-out:", "FAIL" if over else "pass")
    return not over


if __name__ == "__main__":
    sys.exit(main())
