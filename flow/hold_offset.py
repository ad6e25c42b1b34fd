#!/usr/bin/env python3
# ============================================================================
# hold_offset.py
# FF hold slack of the flow against sign-off, end by end
# ============================================================================

import argparse
import sys


def read_flow(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line")
            slacks[fields[0]] = float(fields[1])
    return slacks


# Sign-off's timing facts hold one line per end and check: slack, min or
# max, the check, a flag, the slack in ns, the end pin and the start.
def read_signoff(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min" or fields[2] != "hold":
                continue
            if len(fields) < 6:
                sys.exit(f"{path}: unparsed slack line: {line.strip()}")
            value = 1000.0 * float(fields[4])
            slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="hold slacks from flow/hold_slacks.tcl, in ps")
    parser.add_argument("--signoff", required=True, help="sign-off's timing facts of func at FF")
    parser.add_argument("--ends", type=int, default=200, help="ends nearest to failing at sign-off")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff)
    common = [pin for pin in signoff if pin in flow]
    if not signoff or len(common) < args.ends:
        sys.exit(f"only {len(common)} ends in both tables ({len(signoff)} at sign-off, {len(flow)} in the flow)")

    nearest = sorted(common, key=lambda pin: signoff[pin])[: args.ends]
    offsets = [flow[pin] - signoff[pin] for pin in nearest]
    print(f"{len(common)} ends in both tables; the {args.ends} nearest to failing at sign-off:")
    print(f"  flow less sign-off: mean {sum(offsets) / len(offsets):.2f} ps, largest {max(offsets):.2f} ps")
    for pin in nearest[:5]:
        print(f"  {pin:<48} sign-off {signoff[pin]:7.2f} ps  flow {flow[pin]:7.2f} ps")


if __name__ == "__main__":
    main()
