#!/usr/bin/env python3
# ============================================================================
# vt_delay.py
# Delay of SLVT cells against LVT at one corner
# ============================================================================

import argparse
import gzip
import re
import statistics
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+?)_ASAP7_75t_(?:L|SL)\"?\s*\)", re.M)
TABLE = re.compile(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^;]*)\)\s*;", re.S)


def middle_delays(files):
    """Rise and fall delay of each cell's first arc at the middle of its table."""
    delays = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        starts = list(CELL.finditer(text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            tables = {}
            for table in TABLE.finditer(text, match.end(), end):
                rows = [[float(value) for value in row.strip('"').split(",")]
                        for row in re.findall(r'"[^"]*"', table.group(2))]
                if table.group(1) not in tables and len(rows) > 1:
                    tables[table.group(1)] = rows[len(rows) // 2][len(rows[0]) // 2]
            if len(tables) == 2:
                delays[match.group(1)] = (tables["cell_rise"] + tables["cell_fall"]) / 2
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lvt", nargs="+", required=True, help="LVT Liberty files")
    parser.add_argument("--slvt", nargs="+", required=True, help="SLVT Liberty files of the same corner")
    parser.add_argument("--show", nargs="*", default=[], help="cells to list by name")
    arguments = parser.parse_args()

    lvt = middle_delays(arguments.lvt)
    slvt = middle_delays(arguments.slvt)
    common = sorted(set(lvt) & set(slvt))
    if len(common) < 50:
        sys.exit(f"only {len(common)} cells found in both flavours")
    ratios = [slvt[name] / lvt[name] for name in common]

    for name in arguments.show:
        if name not in common:
            sys.exit(f"{name} is not in both flavours")
        print(f"{name:12s} LVT {lvt[name]:6.1f} ps  SLVT {slvt[name]:6.1f} ps  ratio {slvt[name] / lvt[name]:.3f}")
    quartiles = statistics.quantiles(ratios, n=4)
    print(f"{len(common)} cells: SLVT over LVT delay, median {statistics.median(ratios):.3f}, "
          f"quartiles {quartiles[0]:.3f} and {quartiles[2]:.3f}, range {min(ratios):.3f} to {max(ratios):.3f}")


if __name__ == "__main__":
    main()
