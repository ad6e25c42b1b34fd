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
    parser.add_argument("--rtl-from", help="folder of the 1.3 sources whose RTL the grade replaces")
    parser.add_argument("--rtl-to", help="folder of the grade's RTL")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)

    # The bench, model and cases stay those of 1.3. The RTL is the grade's
    # patched copy where one is given, and the core clock changes.
    core = design["clocks"][0]
    if core["port"] != "clk":
        raise SystemExit(f"first clock is {core['port']}, not clk")
    if bool(arguments.rtl_from) != bool(arguments.rtl_to):
        raise SystemExit("give both --rtl-from and --rtl-to, or neither")
    if arguments.rtl_from:
        source_root = arguments.rtl_from.rstrip("/") + "/"
        target_root = arguments.rtl_to.rstrip("/") + "/"
        for name in design["files"]:
            if not name.startswith(source_root):
                raise SystemExit(f"{name} is not under {source_root}")
        design["files"] = [target_root + name[len(source_root):] for name in design["files"]]
    core["period_ns"] = arguments.period
    core["target_ns"] = arguments.period
    design["flow"]["sdc"] = [arguments.sdc]

    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
