#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# IR feed points at the assumed bump positions
# ============================================================================

import argparse
import re
import sys

PITCH = 40.0
PAD = 16.0
POINTS = (-PAD / 2, 0.0, PAD / 2)


def read_layout(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for net in ("VDD", "VSS"):
        start = special.index(f"\n    - {net} ")
        end = special.find("\n    - ", start + 1)
        body = special[start:end if end > 0 else len(special)]
        found = set()
        for match in re.finditer(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\d+) \)", body):
            x, y0, x1, y1 = match.groups()
            if x1 in ("*", x):
                found.add((int(x) / units, int(y0) / units, int(y1) / units))
        if not found:
            sys.exit(f"no M9 straps of {net} in {path}")
        straps[net] = sorted(found)
    return die, straps


# ---------------------------------------------------------------- bump sites
# The sites form a square array centred on the die, with VDD and VSS in a
# checkerboard. Each bump's pad joins the nearest M9 strap of its net, so
# the feed points lie on that strap across the pad's span.
def bump_sites(die):
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    columns = int((die[2] - die[0]) / 2 // PITCH)
    rows = int((die[3] - die[1]) / 2 / PITCH + 0.5)
    sites = []
    for i in range(-columns, columns + 1):
        for j in range(-rows, rows):
            x = centre_x + i * PITCH
            y = centre_y + (j + 0.5) * PITCH
            if die[0] < x < die[2] and die[1] < y < die[3]:
                sites.append((x, y, "VDD" if (i + j) % 2 == 0 else "VSS"))
    return sites


def feed_points(die, straps):
    points = {"VDD": [], "VSS": []}
    for x, y, net in bump_sites(die):
        strap_x, low, high = min(straps[net], key=lambda strap: abs(strap[0] - x))
        for step in POINTS:
            at = min(max(y + step, low + 0.5), high - 0.5)
            points[net].append((round(strap_x, 3), round(at, 3)))
    return points


def render(points, source):
    lines = [
        "# ============================================================================",
        "# mantella_fmu.bumps.toml",
        "# IR feed points, written by flow/bump_sources.py",
        "# ============================================================================",
        "",
        f"# Generated from {source}; run flow/bump_sources.py again after a change",
        f"# of the outline or the M9 straps. Bumps on a {PITCH:.0f} um checkerboard,",
        f"# {PAD:.0f} um pads, {len(POINTS)} points on the joined strap for each bump.",
        "[power.sources]",
    ]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"{net} = [{entries}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail if OUT differs from what would be written")
    args = parser.parse_args()

    die, straps = read_layout(args.layout)
    points = feed_points(die, straps)
    text = render(points, "the routed DEF")
    for net in ("VDD", "VSS"):
        print(f"{net}: {len(points[net]) // len(POINTS)} bumps, {len(points[net])} feed points")
    if args.check:
        try:
            current = open(args.out).read()
        except OSError:
            current = ""
        if current != text:
            print(f"FAIL  {args.out} differs from the bump positions of {args.layout}")
            return 1
        print(f"PASS  {args.out} matches {args.layout}")
        return 0
    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
