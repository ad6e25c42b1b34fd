#!/usr/bin/env python3
# ============================================================================
# removed.py
# Registers fed by each cell that the change removed
# ============================================================================

import argparse
import re
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS  = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
REMOVED  = re.compile(r"^\s+removed\s+(\S+)\s+(\S+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the routed release")
    parser.add_argument("--log", required=True, help="log of the change stage")
    arguments = parser.parse_args()

    cells = {}
    loads = {}
    for master, name, body in INSTANCE.findall(open(arguments.netlist).read()):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.strip()] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append(name.strip())

    # forward through logic to the first registers or ports
    def registers(start):
        found = set()
        queue = [net for pin, net in cells[start][1].items() if pin in OUTPUTS]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if not loads.get(net):
                found.add(net)
            for load in loads.get(net, []):
                master, pins = cells[load]
                if master.startswith(("SDF", "DFF")):
                    found.add(re.sub(r"\\|\[\d+\]\$.*|\$.*", "", load).strip())
                else:
                    queue.extend(net for pin, net in pins.items() if pin in OUTPUTS)
        return found

    removed = REMOVED.findall(open(arguments.log).read())
    groups = Counter()
    for name, master in removed:
        name = name.replace("\\", "")
        key = name if name in cells else "\\" + name + " "
        fed = sorted(registers(name if name in cells else key.strip()))
        groups[", ".join(fed)] += 1
        print(f"{name:12s} {master:22s} feeds {', '.join(fed)}")
    print()
    for fed, count in groups.most_common():
        print(f"{count:4d} cells feed {fed}")


if __name__ == "__main__":
    main()
