#!/usr/bin/env python3
# ============================================================================
# check_band.py
# Utilization band of release 3.1
# ============================================================================

import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from check_floorplan import read_def, read_masters  # noqa: E402


def utilization(layout, masters):
    cell_area = macro_area = 0.0
    for component in layout["components"].values():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += area
    return cell_area, macro_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json of the floorplan stage")
    parser.add_argument("--band", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--stage", required=True)
    args = parser.parse_args()

    masters = read_masters(args.lefs)
    layout = read_def(args.layout)
    unknown = {c["master"] for c in layout["components"].values()} - set(masters)
    if unknown:
        print("FAIL  utilization  no LEF for " + " ".join(sorted(unknown)))
        return 1
    if not layout["components"]:
        print(f"FAIL  utilization  no components in {args.layout}")
        return 1

    with open(args.plan) as source:
        x0, y0, x1, y1 = json.load(source)["core"]
    core_area = (x1 - x0) * (y1 - y0)
    cell_area, macro_area = utilization(layout, masters)
    value = 100.0 * (cell_area + macro_area) / core_area
    low, high = args.band
    verdict = "PASS" if low <= value <= high else "FAIL"
    print(f"{verdict}  utilization  {args.stage}: {value:.2f}% of {core_area:.0f} um2 "
          f"(cells {cell_area:.0f}, macros {macro_area:.0f}), band {low:.1f} to {high:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
