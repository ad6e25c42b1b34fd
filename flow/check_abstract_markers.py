#!/usr/bin/env python3
# ============================================================================
# check_abstract_markers.py
# Spacing markers that lie inside the SRAM abstracts
# ============================================================================

import argparse
import re
import sys

LIMIT = 0.040
TOLERANCE = 0.0015


def read_abstract(path):
    """Signal pins and supply rails on M4 of one macro LEF, in macro coordinates."""
    text = open(path).read()
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    width = float(re.search(r"SIZE ([\d.]+) BY", text).group(1))
    signals, supplies = [], []
    for match in re.finditer(r"\n  PIN (\S+)(.*?)\n  END \1", text, re.S):
        body = match.group(2)
        supply = re.search(r"USE (POWER|GROUND)", body) is not None
        for layer_block in re.split(r"LAYER ", body)[1:]:
            layer = layer_block.split()[0]
            if layer != "M4":
                continue
            for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", layer_block):
                (supplies if supply else signals).append(tuple(map(float, rect)))
    return name, width, signals, supplies


def abstract_gaps(abstract):
    """Horizontal gaps under the spacing limit between a signal pin and a rail."""
    _, _, signals, supplies = abstract
    gaps = []
    for sx0, sy0, sx1, sy1 in signals:
        for rx0, ry0, rx1, ry1 in supplies:
            low, high = max(sy0, ry0), min(sy1, ry1)
            if low >= high:
                continue
            if 0 < rx0 - sx1 < LIMIT:
                gaps.append((sx1, rx0, low, high))
            elif 0 < sx0 - rx1 < LIMIT:
                gaps.append((rx1, sx0, low, high))
    return gaps


def placed_macros(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    found = []
    for match in re.finditer(r"\n    - (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", section):
        found.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                      match.group(5)))
    return found


def marker_edges(path, rule):
    edges = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[0] == rule:
            edges.append(tuple(map(float, fields[1:])))
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files of the SRAM macros")
    parser.add_argument("--markers", required=True, help="marker list: RULE x0 y0 x1 y1 in um, one a line")
    parser.add_argument("--rule", default="M4.S.2")
    args = parser.parse_args()

    abstracts = {}
    for path in args.lefs:
        abstract = read_abstract(path)
        abstracts[abstract[0]] = abstract

    # Each gap of an abstract has two facing edges, at the pin and at the rail.
    edges = []
    for name, master, x, y, orient in placed_macros(args.layout):
        if master not in abstracts:
            print(f"FAIL  no LEF for {master} ({name})")
            return 1
        if orient not in ("N", "FN"):
            print(f"FAIL  {name} stands in {orient}, which this check does not map")
            return 1
        width = abstracts[master][1]
        gaps = abstract_gaps(abstracts[master])
        for left, right, low, high in gaps:
            if orient == "FN":
                left, right = width - right, width - left
            for edge in (left, right):
                edges.append((round(x + edge, 4), round(y + low, 4), round(y + high, 4), name))
        print(f"INFO  {name:24s} {master:18s} {orient:2s} {len(gaps):4d} pin-to-rail gaps under {LIMIT * 1000:.0f} nm")

    markers = marker_edges(args.markers, args.rule)
    outside = []
    for x0, y0, x1, y1 in markers:
        hit = any(abs(x0 - ex) < TOLERANCE and abs(x1 - ex) < TOLERANCE and ey0 - TOLERANCE <= y0 and
                  y1 <= ey1 + TOLERANCE for ex, ey0, ey1, _ in edges)
        if not hit:
            outside.append((x0, y0, x1, y1))
    inside = len(markers) - len(outside)
    print(f"{'FAIL' if outside else 'PASS'}  {args.rule}: {len(markers)} markers, {inside} on gaps inside the "
          f"SRAM abstracts, {len(outside)} elsewhere"
          + (f", first at ({outside[0][0]:.3f}, {outside[0][1]:.3f})" if outside else ""))
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
