#!/usr/bin/env python3
# ============================================================================
# check_twins.py
# Chain pin twins of two macros abutted west to east
# ============================================================================

import argparse
import re
import sys

EAST = "chain_e_"
WEST = "chain_w_"


# ---------------------------------------------------------------- LEF reading
def read_macro(path, wanted):
    with open(path) as lef:
        lines = [line.split("#")[0].split() for line in lef]
    dbu = 1000
    macros = {}
    macro = pin = layer = None
    for words in lines:
        if not words:
            continue
        key = words[0]
        if key == "DATABASE" and len(words) >= 3:
            dbu = int(words[2])
        elif key == "MACRO":
            macro = {"size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "LAYER":
            layer = words[1]
        elif pin is not None and key == "RECT":
            numbers = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
            x1, y1, x2, y2 = (round(value * dbu) for value in numbers[-4:])
            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif pin is not None and key == "POLYGON":
            pin["shapes"].append((layer, None, None, None, None))
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
    name = wanted or next(iter(macros), None)
    if name not in macros:
        sys.exit(f"no macro {name} in {path}")
    macro = macros[name]
    if macro["size"] is None:
        sys.exit(f"macro {name} has no SIZE")
    width = round(macro["size"][0] * dbu)
    return name, dbu, width, macro["pins"]


# ---------------------------------------------------------------- edge shapes
# The shapes of a pin that reach the given edge, as layer, low and high
# coordinates along the edge. A polygon has no rectangle to compare.
def edge_shapes(pin, edge_x):
    shapes = set()
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        if x1 is None:
            return None
        if x1 <= edge_x <= x2:
            shapes.add((layer, y1, y2))
    return shapes


def describe(shapes, dbu):
    return ", ".join(f"{layer} {y1 / dbu:.3f}-{y2 / dbu:.3f}" for layer, y1, y2 in sorted(shapes)) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro")
    arguments = parser.parse_args()

    name, dbu, width, pins = read_macro(arguments.lef, arguments.macro)

    # Copy B sits one macro width east of copy A, so the east edge of A and
    # the west edge of B are the same line, x = width.
    suffixes = sorted({pin[len(EAST):] for pin in pins if pin.startswith(EAST)} |
                      {pin[len(WEST):] for pin in pins if pin.startswith(WEST)})
    if not suffixes:
        print(f"no chain pins in {name}")
        sys.exit(1)

    # ---------------------------------------------------------------- pairs
    missing = 0
    mismatched = 0
    for suffix in suffixes:
        east_name = EAST + suffix
        west_name = WEST + suffix
        absent = [pin for pin in (east_name, west_name) if pin not in pins]
        if absent:
            print(f"missing  {east_name} / {west_name}: no pin {' '.join(absent)}")
            missing += 1
            continue
        east = pins[east_name]
        west = pins[west_name]
        east_shapes = edge_shapes(east, width)
        west_shapes = edge_shapes(west, 0)
        problems = []
        if east_shapes is None or west_shapes is None:
            problems.append("polygon pin shape")
        else:
            if not east_shapes:
                problems.append(f"{east_name} does not reach the east edge")
            if not west_shapes:
                problems.append(f"{west_name} does not reach the west edge")
            if east_shapes and west_shapes and east_shapes != west_shapes:
                problems.append(f"A {describe(east_shapes, dbu)} against B {describe(west_shapes, dbu)}")
        if {east["direction"], west["direction"]} != {"INPUT", "OUTPUT"}:
            problems.append(f"directions {east['direction']} and {west['direction']}")
        if problems:
            print(f"mismatch {east_name} / {west_name}: {'; '.join(problems)}")
            mismatched += 1

    # ---------------------------------------------------------------- verdict
    print(f"{name}: {len(suffixes)} chain pin pairs, {mismatched} mismatched, {missing} missing")
    if mismatched or missing:
        print("TWINS FAIL")
        sys.exit(1)
    print("TWINS PASS")


if __name__ == "__main__":
    main()
