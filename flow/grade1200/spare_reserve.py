#!/usr/bin/env python3
# ============================================================================
# spare_reserve.py
# Cell growth by tile from placement to routing
# ============================================================================

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(?:PLACED|FIXED|LOCKED|FIRM)"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
MACRO     = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
SIZE      = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
CLASS     = re.compile(r"^\s*CLASS\s+([^;]+);", re.M)
UNITS     = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")


def read_masters(lef_files):
    masters = {}
    for path in lef_files:
        for name, body in MACRO.findall(open(path).read()):
            size = SIZE.search(body)
            kind = CLASS.search(body)
            masters[name] = (float(size.group(1)) if size else 0.0, float(size.group(2)) if size else 0.0,
                             " ".join(kind.group(1).split()) if kind else "")
    return masters


# Standard cell area by tile, fill and decap left out
def tile_area(def_file, masters, tile):
    text = open(def_file).read()
    units = int(UNITS.search(text).group(1))
    area = collections.Counter()
    count = 0
    for _, master, x, y, _ in COMPONENT.findall(text):
        if master not in masters:
            sys.exit(f"{def_file}: master {master} without a LEF")
        width, height, kind = masters[master]
        if kind.startswith(("BLOCK", "CORE SPACER")):
            continue
        key = (int((int(x) / units + width / 2) // tile), int((int(y) / units + height / 2) // tile))
        area[key] += width * height
        count += 1
    return area, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="DEF before the clock tree")
    parser.add_argument("--routed", required=True, help="DEF of the same build after routing")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    arguments = parser.parse_args()

    masters = read_masters(arguments.lefs)
    before, cells_before = tile_area(arguments.placed, masters, arguments.tile)
    after, cells_after = tile_area(arguments.routed, masters, arguments.tile)
    full = arguments.tile * arguments.tile
    grown = []
    for key in before.keys() | after.keys():
        growth = after[key] - before[key]
        if growth > 0 and before[key] < full:
            grown.append((growth / (full - before[key]), growth, key))
    if not grown:
        sys.exit("no tile grew")
    grown.sort()
    print(f"cells {cells_before} -> {cells_after}, area {sum(before.values()):.1f} -> {sum(after.values()):.1f} um2")
    print(f"{len(grown)} tiles grew; share of their free sites taken: median {grown[len(grown) // 2][0]:.3f}, "
          f"95th percentile {grown[int(len(grown) * 0.95)][0]:.3f}")
    for share, growth, (column, row) in grown[-5:]:
        print(f"  tile {column:3d} {row:3d}  {growth:6.2f} um2  {share:.3f} of its free sites")
    return 0


if __name__ == "__main__":
    sys.exit(main())
