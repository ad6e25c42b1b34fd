#!/usr/bin/env python3
# ============================================================================
# design.py
# Design description of the 1.2 GHz grade
# ============================================================================

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of release 1.3")
    parser.add_argument("--period", required=True, type=float, help="core clock period in ns")
    parser.add_argument("--sdc", required=True, help="functional mode constraints of the grade")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)

    # The sources stay those of 1.3, and only the core clock changes.
    core = design["clocks"][0]
    if core["port"] != "clk":
        raise SystemExit(f"first clock is {core['port']}, not clk")
    core["period_ns"] = arguments.period
    core["target_ns"] = arguments.period
    design["flow"]["sdc"] = [arguments.sdc]

    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
