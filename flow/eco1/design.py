#!/usr/bin/env python3
# ============================================================================
# design.py
# Design description of the patched 1.1 sources
# ============================================================================

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of release 1.0")
    parser.add_argument("--root", required=True, help="folder of the patched sources")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    root = arguments.root.rstrip("/") + "/"

    # RTL, bench, cases and model come from the patched copy
    design["files"] = [root + name for name in design["files"]]
    design["inc"] = [root + name for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [root + name for name in bench["files"]]
    bench["inc"] = [root + name for name in bench["inc"]]
    bench["data"] = [root + name for name in bench["data"]]
    design["model"] = root + design["model"]

    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
