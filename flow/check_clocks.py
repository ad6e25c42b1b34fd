#!/usr/bin/env python3
# ============================================================================
# check_clocks.py
# Clock insertion and skew against the specification
# ============================================================================

import argparse
import re
import sys

LINE = re.compile(r"^(\S+)\s+(\S+)\s+clock (\S+)\s+pins\s+(\d+)\s+insertion\s+([-\d.]+) to\s+([-\d.]+) ps"
                  r"\s+spread\s+([-\d.]+) ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", nargs="+", required=True, help="timing summaries of the flow's reports")
    parser.add_argument("--clock", nargs="+", required=True, help="clocks that must be found")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps")
    parser.add_argument("--max-skew", type=float, required=True, help="ps")
    args = parser.parse_args()

    found = set()
    failed = 0
    for path in args.summary:
        for line in open(path):
            if " clock " not in line:
                continue
            match = LINE.match(line.strip())
            if not match:
                print(f"FAIL  unparsed line in {path}: {line.strip()}")
                failed += 1
                continue
            mode, corner, clock, pins, low, high, spread = match.groups()
            low, high, spread = float(low), float(high), float(spread)
            ok = high <= args.max_insertion and spread <= args.max_skew and int(pins) > 0
            failed += not ok
            found.add(clock)
            print(f"{'PASS' if ok else 'FAIL'}  {mode:5s} {corner:5s} {clock:5s} {pins:>5s} clock pins, insertion "
                  f"{low:6.1f} to {high:6.1f} ps (at most {args.max_insertion:.0f}), skew {spread:5.1f} ps "
                  f"(at most {args.max_skew:.0f})")
    for clock in sorted(set(args.clock) - found):
        print(f"FAIL  no arrivals of {clock} in {' '.join(args.summary)}")
        failed += 1
    print(f"{'FAILED' if failed else 'PASSED'}: {failed} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
