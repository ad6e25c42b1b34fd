#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain lengths and polarities for the shift testbench
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
STITCH   = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flops", re.M)

# Full scan: every flip-flop but the reset synchronizers' is a scan
# flip-flop (Mantella-FMU Design Specification, Section 11).
PLAIN_FLOP     = re.compile(r"^(DFF|DHL|DLL)")
RESET_SYNC     = re.compile(r"^\\?u_\w*reset\w*\.stages\[\d+\]")


def read_netlist(path):
    loads = {}
    scan_flops = set()
    plain_flops = []
    with open(path) as netlist:
        text = netlist.read()
    for master, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        if PLAIN_FLOP.match(master) and not RESET_SYNC.match(name.strip()):
            plain_flops.append(name.strip())
        if master.startswith("SDF"):
            scan_flops.add(name.strip())
            output = "QN" if "QN" in pins else "Q"
            step = ("SI", output, 1, output == "QN")
        elif re.match(r"(BUF|HB)", master):
            step = ("A", "Y", 0, False)
        elif re.match(r"(INV|CKINV)", master):
            step = ("A", "Y", 0, True)
        else:
            continue
        source, sink, flops, inverts = step
        if source in pins and sink in pins:
            loads.setdefault(pins[source], []).append((pins[sink], flops, inverts, name.strip()))
    return loads, scan_flops, plain_flops


# Depth-first from the scan input, since a flop's output also feeds buffers
# of the function that lead nowhere in the chain. The flops of the path
# that reaches the scan output are the chain.
def trace(loads, chain, reached):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    stack = [(start, 0, False, None, None)]
    parent = {}
    while stack:
        net, length, inverted, previous, flop = stack.pop()
        if net in parent:
            continue
        parent[net] = (previous, flop)
        if net == end:
            while net is not None:
                net, flop = parent[net]
                if flop:
                    reached.add(flop)
            return length, inverted
        for sink, flops, inverts, name in loads.get(net, []):
            stack.append((sink, length + flops, inverted ^ inverts, net, name if flops else None))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.stitch_log) as log:
        stitched = {int(chain): int(length) for chain, _, length in STITCH.findall(log.read())}
    loads, scan_flops, plain_flops = read_netlist(arguments.netlist)
    reached = set()

    # table rows
    rows = []
    failures = 0
    for chain in range(arguments.chains):
        if chain not in stitched:
            print(f"chain {chain:2d}  missing from the stitch report")
            failures += 1
            continue
        found = trace(loads, chain, reached)
        if found is None:
            print(f"chain {chain:2d}  no path from scan_in to scan_out in the netlist")
            failures += 1
            continue
        length, inverted = found
        verdict = "" if length == stitched[chain] else f"  netlist has {length}"
        failures += bool(verdict)
        print(f"chain {chain:2d}  {stitched[chain]:4d} flops  {'inverted' if inverted else 'true':8s}{verdict}")
        rows.append(f"{stitched[chain]:04x}{int(inverted):04x}")

    # every scan flip-flop sits on a chain
    unchained = sorted(scan_flops - reached)
    for name in unchained[:20]:
        print(f"scan flip-flop on no chain: {name}")
    if unchained:
        print(f"{len(unchained)} scan flip-flops on no chain")
        failures += 1

    # and no other flip-flop or latch is left out of scan
    for name in plain_flops[:20]:
        print(f"flip-flop or latch outside scan: {name}")
    if plain_flops:
        print(f"{len(plain_flops)} flip-flops or latches outside scan, reset synchronizers apart")
        failures += 1

    if failures:
        print(f"{failures} failures in the chain table")
        sys.exit(1)
    # Spare flip-flops are stitched like the others and named apart
    spares = [name for name in scan_flops if name.lstrip("\\").startswith("spare_")]
    print(f"{len(reached)} of {len(scan_flops)} scan flip-flops on the chains, "
          f"{len([name for name in spares if name in reached])} of {len(spares)} spares for metal fixes")
    with open(arguments.out, "w") as table:
        table.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
