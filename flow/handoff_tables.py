#!/usr/bin/env python3
# ============================================================================
# handoff_tables.py
# Pin order and SRAM power tables of the hand-off
# ============================================================================

import argparse
import collections
import re
import sys
import tomllib


# ---------------------------------------------------------------- pins
def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        direction = re.search(r"DIRECTION (\w+)", block).group(1)
        use = re.search(r"USE (\w+)", block).group(1)
        shapes = re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        places = re.findall(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not shapes or not places:
            sys.exit(f"pin {name} has no shape or place in {path}")
        layer, x0, y0, x1, y1 = shapes[0]
        px, py = (int(v) for v in places[0])
        box = [(px + int(x0)) / units, (py + int(y0)) / units, (px + int(x1)) / units, (py + int(y1)) / units]
        pins.append({"name": name.replace("\\", ""), "direction": direction, "use": use, "layer": layer,
                     "box": box, "shapes": len(shapes)})
    return die, pins


def edge_of(box, die):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def write_pin_order(die, pins, path):
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin["box"], die)
        centre = ((pin["box"][0] + pin["box"][2]) / 2, (pin["box"][1] + pin["box"][3]) / 2)
        along = centre[0] if edge in ("north", "south") else centre[1]
        width = pin["box"][2] - pin["box"][0] if edge in ("north", "south") else pin["box"][3] - pin["box"][1]
        rows.append((order[edge], along, pin["name"], pin["direction"].lower(), edge, pin["layer"], centre, width))
    rows.sort()
    with open(path, "w") as out:
        out.write("# Pin order of the macro, written by flow/handoff_tables.py from the routed DEF\n")
        out.write("# edge order north, east, south, west; positions in um from the die's lower left\n")
        out.write("pin,direction,edge,layer,x_um,y_um,width_um\n")
        for _, _, name, direction, edge, layer, centre, width in rows:
            out.write(f"{name},{direction},{edge},{layer},{centre[0]:.3f},{centre[1]:.3f},{width:.3f}\n")
    counts = collections.Counter(row[4] for row in rows)
    print(f"pins: {len(rows)} signal pins, " + ", ".join(f"{edge} {counts[edge]}" for edge in order))


# ---------------------------------------------------------------- SRAM power
def write_sram_power(limits, instances, path):
    powers = limits.get("power", {}).get("macro_mw", {})
    if not powers:
        sys.exit("the limits give no [power] macro_mw")
    total = 0.0
    with open(path, "w") as out:
        out.write("# SRAM power assumed for IR and power analysis, written by flow/handoff_tables.py\n")
        out.write("# assumed, not measured: the abstract SRAM models carry no power data\n")
        out.write("instance,macro,power_mw\n")
        for name, master in sorted(instances.items()):
            if master not in powers:
                sys.exit(f"no assumed power for {master} ({name})")
            out.write(f"{name},{master},{powers[master]:.2f}\n")
            total += powers[master]
    print(f"SRAM power: {len(instances)} macros, {total:.1f} mW")


def read_macros(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    found = {}
    for match in re.finditer(r"\n    - (\S+) (fakeram\S+)", section):
        found[match.group(1).replace("\\", "")] = match.group(2)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--sram-power", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.layout)
    write_pin_order(die, pins, args.pin_order)
    with open(args.limits, "rb") as source:
        limits = tomllib.load(source)
    write_sram_power(limits, read_macros(args.layout), args.sram_power)
    return 0


if __name__ == "__main__":
    sys.exit(main())
