#!/usr/bin/env python3
# ============================================================================
# cell_report.py
# Cell counts, areas and threshold shares of a netlist
# ============================================================================

import argparse
import collections
import re
import sys


# ---------------------------------------------------------------- LEF masters
def read_masters(lef_files):
    """Size, class and pin directions of every MACRO in the LEF files."""
    masters = {}
    for path in lef_files:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# ---------------------------------------------------------------- classes
def threshold(master):
    for suffix, flavour in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith("_ASAP7_75t" + suffix):
            return flavour
    return None


def kind(master, masters):
    if masters.get(master, {}).get("class", "").startswith("BLOCK"):
        return "macro"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    return "logic"


# ---------------------------------------------------------------- readers
def netlist_instances(path):
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")
    found = []
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                found.append((match.group(2).lstrip("\\"), match.group(1)))
    return found


def def_instances(path):
    found = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                found.append((words[1], words[2]))
    return found


# ---------------------------------------------------------------- summary
def summarize(instances, masters):
    counts = collections.Counter()
    areas = collections.Counter()
    flavours = collections.Counter()
    unknown = set()
    for _, master in instances:
        if master not in masters:
            unknown.add(master)
            continue
        group = kind(master, masters)
        counts[group] += 1
        areas[group] += masters[master]["width"] * masters[master]["height"]
        if group in ("logic", "register", "clock gate"):
            flavours[threshold(master)] += 1
    return counts, areas, flavours, unknown


def report(counts, areas, flavours, slvt_max):
    cells = counts["logic"] + counts["register"] + counts["clock gate"]
    cell_area = areas["logic"] + areas["register"] + areas["clock gate"]
    print(f"{'standard cells':24s} {cells:8d} {cell_area:12.1f} um2")
    for group in ("register", "clock gate", "logic", "physical", "macro"):
        print(f"{'  ' + group:24s} {counts[group]:8d} {areas[group]:12.1f} um2")
    ok = True
    for flavour in ("LVT", "SLVT", "RVT"):
        share = 100.0 * flavours[flavour] / cells if cells else 0.0
        print(f"{'  ' + flavour:24s} {flavours[flavour]:8d} {share:11.1f} %")
    slvt = 100.0 * flavours["SLVT"] / cells if cells else 0.0
    if slvt_max is not None and slvt > slvt_max:
        print(f"FAIL SLVT share {slvt:.1f}% is over {slvt_max}%")
        ok = False
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="layout")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--slvt-max", type=float)
    args = parser.parse_args()

    masters = read_masters(args.lefs)
    instances = netlist_instances(args.netlist) if args.netlist else def_instances(args.layout)
    counts, areas, flavours, unknown = summarize(instances, masters)
    if unknown:
        print("FAIL cells without a LEF view: " + " ".join(sorted(unknown)))
        return 1
    return 0 if report(counts, areas, flavours, args.slvt_max) else 1


if __name__ == "__main__":
    sys.exit(main())
