#!/usr/bin/env python3
# ============================================================================
# gds_merge.py
# GDS of the finished layout with the kit's cells
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro-cells", choices=["abstract", "empty"], default="abstract",
                        help="what the GDS holds for a cell without a layout in the kit: "
                             "its LEF abstract, or nothing (an empty placeholder)")
    parser.add_argument("--no-timestamps", action="store_true",
                        default=os.environ.get("GDS_NO_TIMESTAMPS") == "1",
                        help="write every library and cell date as zero, so that two writes of one "
                             "layout are byte-identical (also GDS_NO_TIMESTAMPS=1)")
    args = parser.parse_args()

    # layout from DEF
    # The LEF paths are given whole, because the technology would look for
    # them beside the DEF.
    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lefs]
    options.lefdef_config.read_lef_with_def = False
    # The LEF geometry stands for every macro, so that the SRAMs keep their
    # abstracts, and the kit's layouts replace it for the cells below.
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # cell layouts
    library = db.Layout()
    for path in args.gds:
        library.read(path)

    # Each cell that the kit draws takes its layout in place of the LEF
    # abstract. The SRAMs have no layout and stay abstracts with their pins
    # and obstructions.
    merged = 0
    abstracts = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        source = library.cell(cell.name)
        if source is None:
            if not cell.is_empty() and cell.name not in abstracts:
                abstracts.append(cell.name)
                if args.macro_cells == "empty":
                    cell.clear()
            continue
        cell.clear()
        cell.copy_tree(source)
        merged += 1

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1

    print(f"cells from the kit's layouts: {merged}")
    for name in sorted(abstracts):
        kept = "kept as abstract" if args.macro_cells == "abstract" else "empty placeholder"
        print(f"{kept}: {name} ({placed.get(name, 0)} placed)")

    # KLayout stamps BGNLIB and every BGNSTR with the time of writing, which
    # is the only difference between two writes of one layout.
    if args.no_timestamps:
        save_options = db.SaveLayoutOptions()
        save_options.format = "GDS2"
        save_options.gds2_write_timestamps = False
        layout.write(args.out, save_options)
        print(f"wrote {args.out} with zero dates")
    else:
        layout.write(args.out)
        print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
