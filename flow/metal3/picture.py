#!/usr/bin/env python3
# ============================================================================
# picture.py
# Layout picture with the used spares and their wires
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
MACRO     = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
SIZE      = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
DIE       = re.compile(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET_NAME  = re.compile(r"\s*-\s+(\S+)")
ROUTE     = re.compile(r"\b(?:ROUTED|NEW)\s+\S+")
POINT     = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
UNITS     = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare list of release 1.2, one cell a line")
    parser.add_argument("--used", required=True, help="spares that the fix wires, one a line")
    parser.add_argument("--nets", required=True, help="nets that the fix routed, one a line")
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
    spares = {line.split()[0] for line in open(arguments.spares) if line.strip()}
    marked = {line.split()[0] for line in open(arguments.used) if line.strip()}
    routed = {line.split()[0] for line in open(arguments.nets) if line.strip()}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0)
              for number, name in enumerate(["die", "macro", "decap", "cell", "spare", "marked", "wire"], 1)}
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
        elif name.replace("\\", "") in spares:
            top.shapes(layers["spare"]).insert(db.DBox(left, bottom, left + width, bottom + height))
        elif master.startswith("fakeram"):
            top.shapes(layers["macro"]).insert(db.DBox(left, bottom, left + width, bottom + height))
        else:
            top.shapes(layers["cell"]).insert(db.DBox(left, bottom, left + width, bottom + height))
    if found != len(marked):
        raise SystemExit(f"{len(marked) - found} marked cells are not in the DEF")

    # wires of the routed nets, drawn wider than they are
    nets = text[text.index("\nNETS "):]
    drawn = set()
    for block in nets.split(";\n"):
        header = NET_NAME.match(block)
        if not header or header.group(1).replace("\\", "") not in routed:
            continue
        drawn.add(header.group(1).replace("\\", ""))
        for path in ROUTE.split(block)[1:]:
            points = []
            for x, y in POINT.findall(path):
                previous = points[-1] if points else ("0", "0")
                points.append((previous[0] if x == "*" else x, previous[1] if y == "*" else y))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                box = db.DBox(int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units)
                top.shapes(layers["wire"]).insert(box.enlarged(0.35, 0.35))
    if drawn != routed:
        raise SystemExit(f"{len(routed - drawn)} routed nets are not in the DEF")

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, True)
    styles = {"die": ("#ffffff", 0, 1), "macro": ("#7f9fbf", 0, 0), "cell": ("#a0a0a0", 0, 0),
              "decap": ("#cfe8cf", 0, 0), "spare": ("#f0a030", 0, 0),
              "marked": ("#d00000", 0, 0), "wire": ("#0030e0", 0, 0)}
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
    print(f"marked {found} cells and the wires of {len(drawn)} nets")


if __name__ == "__main__":
    main()
