#!/usr/bin/env python3
# ============================================================================
# spare_plan.py
# Spare clusters to double or add on a placed layout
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


def read_layout(def_file, masters, prefix, skip, types):
    text = open(def_file).read()
    units = int(UNITS.search(text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    logic = []
    spares = {master: [] for master in types}
    unknown = set()
    for name, master, x, y, _ in COMPONENT.findall(text[start:end]):
        if master not in masters:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        centre = (int(x) / units + width / 2, int(y) / units + height / 2)
        plain = name.replace("\\", "")
        if plain.startswith(prefix):
            if master in spares:
                spares[master].append((plain, centre))
            continue
        if skip and re.match(skip, master):
            continue
        if masters[master]["class"] == "CORE":
            logic.append(centre)
    if unknown:
        sys.exit(f"masters without a LEF: {' '.join(sorted(unknown))}")
    return numpy.array(logic), spares


def cluster_of(spare):
    return spare.rsplit("_", 2)[0]


# ---------------------------------------------------------------- new clusters
# Cells out of reach are served greedily: the cell with the most others
# within the reach, shrunk by a margin for legalization, takes a cluster at
# the centre of those cells, until none is left.
def new_clusters(points, reach, margin):
    places = []
    pending = points.copy()
    while len(pending):
        counts = numpy.concatenate([
            (numpy.abs(pending[first:first + 256, None, :] - pending[None, :, :]).sum(axis=2) <= reach - margin).sum(axis=1)
            for first in range(0, len(pending), 256)])
        best = pending[int(counts.argmax())]
        near = numpy.abs(pending - best).sum(axis=1) <= reach - margin
        places.append(tuple(pending[near].mean(axis=0)))
        pending = pending[~near]
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--types", nargs="+", required=True, help="spare cell masters")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--skip", default="", help="masters left out, a regular expression")
    parser.add_argument("--distance", type=float, required=True, help="largest distance in um, Manhattan")
    parser.add_argument("--type-distance", nargs="*", default=[], metavar="MASTER=UM")
    parser.add_argument("--margin", type=float, default=3.0, help="reach kept back for a new cluster, um")
    arguments = parser.parse_args()

    masters = read_masters(arguments.lefs)
    logic, spares = read_layout(arguments.def_file, masters, arguments.prefix, arguments.skip, arguments.types)
    limits = {master: arguments.distance for master in arguments.types}
    for entry in arguments.type_distance:
        master, _, value = entry.partition("=")
        limits[master] = float(value)

    # A cluster counts as doubled once it holds a second gate of any type
    # other than flops and ties.
    doubled = {cluster_of(name) for master, found in spares.items() if not master.startswith(("SDF", "TIE"))
               for name, _ in found if name.endswith("_1")}

    double = set()
    flops = set()
    worst = {}
    uncovered = numpy.zeros(len(logic), dtype=bool)
    for master in arguments.types:
        limit = limits[master]
        found = spares[master]
        if not found:
            uncovered[:] = True
            continue
        distances = numpy.array([numpy.abs(logic - numpy.array(place)).sum(axis=1) for _, place in found])
        order = numpy.sort(distances, axis=0)
        uncovered |= order[0] > limit
        if len(found) < 2:
            continue
        second = order[1]
        for index, (name, _) in enumerate(found):
            # with this spare used, the cells it alone served
            alone = (distances[index] == order[0]) & (second > limit) & (order[0] <= limit)
            if not alone.any():
                continue
            cluster = cluster_of(name)
            if master.startswith("SDF"):
                flops.add(cluster)
            elif master.startswith("TIE") or cluster in doubled:
                uncovered |= alone
            else:
                double.add(cluster)
            entry = (float(second[alone].max()), int(alone.sum()), master)
            worst[cluster] = max(worst.get(cluster, entry), entry)

    for cluster in sorted(worst):
        distance, count, master = worst[cluster]
        print(f"# {cluster}: without its {master}, {count} cells up to {distance:.1f} um from the next")

    for cluster in sorted(double):
        print(f"double {cluster}")
    for cluster in sorted(flops):
        print(f"flop {cluster}")
    if uncovered.any():
        reach = min(limits.values())
        for x, y in new_clusters(logic[uncovered], reach, arguments.margin):
            print(f"add {x:.3f} {y:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
