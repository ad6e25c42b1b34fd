#!/usr/bin/env python3
# ============================================================================
# picture.py
# Layout picture with spare cells and decap marked
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
MACRO     = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
SIZE      = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
DIE       = re.compile(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS     = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare list, one cell a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2000)
    arguments = parser.parse_args()

    sizes = {}
    for lef in arguments.lefs:
        for name, body in MACRO.findall(open(lef).read()):
            size = SIZE.search(body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    text = open(arguments.def_file).read()
    units = int(UNITS.search(text).group(1))
    die = [int(value) / units for value in DIE.search(text).groups()]
    marked = {line.split()[0] for line in open(arguments.spares) if line.strip()}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "decap", "cell", "marked"], 1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))

    # cells by kind
    found = 0
    for name, master, x, y, _ in COMPONENT.findall(text):
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = sizes.get(master, (0.2, 0.27))
        left, bottom = int(x) / units, int(y) / units
        if master.startswith("DECAP"):
            top.shapes(layers["decap"]).insert(db.DBox(left, bottom, left + width, bottom + height))
        elif name.replace("\\", "") in marked:
            found += 1
            grow = 1.2
            top.shapes(layers["marked"]).insert(db.DBox(left - grow, bottom - grow, left + width + grow, bottom + height + grow))
        elif master.startswith("fakeram"):
            top.shapes(layers["macro"]).insert(db.DBox(left, bottom, left + width, bottom + height))
        else:
            top.shapes(layers["cell"]).insert(db.DBox(left, bottom, left + width, bottom + height))
    if found != len(marked):
        raise SystemExit(f"{len(marked) - found} marked cells are not in the DEF")

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, True)
    styles = {"die": ("#ffffff", 0, 1), "macro": ("#7f9fbf", 0, 0), "cell": ("#a0a0a0", 0, 0),
              "decap": ("#9fd89f", 0, 0),
              "marked": ("#d00000", 0, 0)}
    for name, layer in layers.items():
        color, dither, _ = styles[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = 0 if name == "die" else int(color[1:], 16)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, arguments.width, height)
    print(f"marked {found} cells")


if __name__ == "__main__":
    main()
