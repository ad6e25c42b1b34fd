#!/usr/bin/env python3
# ============================================================================
# target.py
# Synthesized 1.1 netlist with the scan chains of 1.0
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS  = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout"}


def read_netlist(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip()
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (master, pins, match.start(), match.end())
    return instances


def drivers(instances):
    table = {}
    for name, (master, pins, _, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                table[net] = (name, master, pins)
    return table


# The flop or scan input at the start of a scan path, through buffers and
# inverter pairs. An odd number of inverters would need an inverter in the
# new netlist, and stops the script.
def scan_source(net, driver_of):
    inverters = 0
    while True:
        if net.startswith("scan_in["):
            source = ("port", net)
            break
        if net not in driver_of:
            sys.exit(f"no driver for scan net {net}")
        name, master, pins = driver_of[net]
        if master.startswith(("SDF", "DFF")) and pins.get("QN") == net:
            source = ("flop", name)
            break
        if re.match(r"(BUF|HB)", master):
            net = pins["A"]
        elif master.startswith("INV"):
            net = pins["A"]
            inverters += 1
        else:
            sys.exit(f"{master} {name} on a scan path")
    if inverters % 2:
        sys.exit(f"odd inverter count on the scan path from {source[1]}")
    return source


def instance_text(master, name, pins):
    body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    escaped = name + " " if name.startswith("\\") else name
    return f"  {master} {escaped} (\n    {body}\n  );"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed release")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    synth_text = open(arguments.synth).read()
    synth = read_netlist(synth_text)
    layout = read_netlist(open(arguments.layout).read())
    driver_of = drivers(layout)
    qn_net = {name: pins.get("QN") for name, (master, pins, _, _) in synth.items() if master.startswith("DFF")}

    def source_net(kind, name):
        if kind == "port":
            return name
        if not qn_net.get(name):
            sys.exit(f"{name} has no QN net in the new netlist")
        return qn_net[name]

    # scan flops of the release, with their scan inputs
    edits = []
    added = []
    for name, (master, pins, start, end) in synth.items():
        if not master.startswith("DFF"):
            continue
        if name not in layout:
            added.append(name)
            continue
        layout_master, layout_pins = layout[name][0], layout[name][1]
        if not layout_master.startswith("SDF"):
            continue
        scan_pins = dict(pins)
        scan_pins["SE"] = "scan_en"
        scan_pins["SI"] = source_net(*scan_source(layout_pins["SI"], driver_of))
        edits.append((start, end, instance_text(layout_master, name, scan_pins)))
    scan_flops = len(edits)

    # scan outputs, which the RTL ties low
    for name, (master, pins, start, end) in synth.items():
        port = pins.get("Y", "")
        if not re.fullmatch(r"scan_out\[\d+\]", port):
            continue
        layout_driver = driver_of[port]
        out_pins = dict(pins)
        out_pins["A"] = source_net(*scan_source(layout_driver[2]["A"], driver_of))
        edits.append((start, end, instance_text(master, name, out_pins)))

    pieces = []
    position = 0
    for start, end, text in sorted(edits):
        pieces.append(synth_text[position:start])
        pieces.append(text)
        position = end
    pieces.append(synth_text[position:])
    with open(arguments.out, "w") as out:
        out.write("".join(pieces))

    print(f"scan flops of the release   {scan_flops}")
    print(f"scan outputs                {len(edits) - scan_flops}")
    print(f"new registers               {len(added)}")
    for name in added:
        print(f"  {name}")


if __name__ == "__main__":
    main()
