#!/usr/bin/env python3
# ============================================================================
# floorplan.py
# Die, macro and pin plan of mantella_fmu
# ============================================================================

import argparse
import json
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MACRO_Y_GRID = 0.048


def setting(name, kind=float):
    return kind(os.environ[name])


def snap(value, grid, direction=math.floor):
    return round(direction(round(value / grid, 6)) * grid, 3)


class PlanError(Exception):
    pass


# ---------------------------------------------------------------- kit views
def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def layer_tracks(tracks_tcl):
    """Track offset and pitch of each layer across its preferred direction."""
    tracks = {}
    with open(tracks_tcl) as source:
        for line in source:
            words = line.split()
            if len(words) < 10 or words[0] != "make_tracks":
                continue
            options = dict(zip(words[2::2], map(float, words[3::2])))
            tracks[words[1]] = {"x": (options["-x_offset"], options["-x_pitch"]),
                                "y": (options["-y_offset"], options["-y_pitch"])}
    return tracks


def layer_widths(tech_lef):
    widths = {}
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


# ---------------------------------------------------------------- netlist
def netlist_ports(path):
    """Port bits of the top module in declaration order, with directions."""
    pattern = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")
    ports = []
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.append((name, direction))
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports.append((f"{name}[{bit}]", direction))
            elif line.startswith("  wire"):
                break
    return ports


def netlist_macros(path, masters):
    pattern = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s*\(\s*$")
    found = {}
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                found[match.group(2)] = match.group(1)
    return found


# ---------------------------------------------------------------- die and core
def die_and_core():
    width = setting("DIE_WIDTH")
    height = setting("DIE_HEIGHT")
    margin = setting("CORE_MARGIN")
    x0 = snap(margin, SITE_WIDTH, math.ceil)
    y0 = snap(margin, ROW_HEIGHT, math.ceil)
    sites = math.floor(round((width - 2 * x0) / SITE_WIDTH, 6))
    rows = math.floor(round((height - 2 * y0) / ROW_HEIGHT, 6))
    core = (x0, y0, round(x0 + sites * SITE_WIDTH, 3), round(y0 + rows * ROW_HEIGHT, 3))
    return (0.0, 0.0, width, height), core


# ---------------------------------------------------------------- macros
# The descriptor banks stand in two facing pairs, one against the north edge
# west of the centre and one against the south edge east of it, so that both
# read channels open towards the distance array in the middle. Banks are
# 84 um high in a core of about 136 um, so the pairs overlap in height and
# must not share a column. The gate's and the tracker's small macros face
# each other across a channel too, the gate's against the south edge below
# the centre and the tracker's in the north-east corner.
def place_macros(core, sizes, instances):
    cx0, cy0, cx1, cy1 = core
    bank_w, bank_h = sizes["fakeram7_256x256"]
    channel = setting("BANK_CHANNEL")
    gap = setting("CENTRE_GAP")
    pair_w = 2 * bank_w + channel
    side = (cx1 - cx0 - 2 * pair_w - gap) / 2
    if side < setting("MACRO_HALO"):
        raise PlanError(f"the bank pairs and centre gap need {2 * pair_w + gap:.2f} um of {cx1 - cx0:.2f}")

    north_x = cx0 + side
    south_x = cx1 - side - pair_w
    north_y = snap(cy1 - bank_h, MACRO_Y_GRID)
    south_y = snap(cy0, MACRO_Y_GRID, math.ceil)

    small_w, small_h = sizes["fakeram_256x64"]
    index_w, _ = sizes["fakeram7_256x34"]
    index_x = setting("GATE_MACROS_X")
    kp_x = index_x + index_w + setting("GATE_CHANNEL")
    result_x = cx1 - small_w
    conflict_x = result_x - setting("TRACKER_CHANNEL") - small_w

    # Pins are on the left edge in R0, so MY turns them east.
    plan = {
        "u_desc_bank0":  (north_x,                    north_y, "MY", "north bank pair, west"),
        "u_desc_bank1":  (north_x + bank_w + channel, north_y, "R0", "north bank pair, east"),
        "u_desc_bank2":  (south_x,                    south_y, "MY", "south bank pair, west"),
        "u_desc_bank3":  (south_x + bank_w + channel, south_y, "R0", "south bank pair, east"),
        "u_cell_index":  (index_x,    south_y, "MY", "gate unit, west flank"),
        "u_kp_pos":      (kp_x,       south_y, "R0", "gate unit, east flank"),
        "u_conflict":    (conflict_x, snap(cy1 - small_h, MACRO_Y_GRID), "MY", "tracker, west flank"),
        "u_lm_result":   (result_x,   snap(cy1 - small_h, MACRO_Y_GRID), "R0", "tracker, east flank"),
    }

    macros = []
    for name, master in sorted(instances.items()):
        wrapper = re.split(r"[./]", name)[0]
        if wrapper not in plan:
            raise PlanError(f"macro {name} ({master}) has no place in the plan")
        x, y, orient, role = plan.pop(wrapper)
        width, height = sizes[master]
        x = snap(x, SITE_WIDTH, math.ceil) if x < (cx0 + cx1) / 2 else snap(x, SITE_WIDTH)
        macros.append({"name": name, "master": master, "orient": orient, "role": role,
                       "box": [x, y, round(x + width, 3), round(y + height, 3)]})
    if plan:
        raise PlanError("no macro found for " + " ".join(sorted(plan)))

    halo = setting("MACRO_HALO")
    for i, first in enumerate(macros):
        fx0, fy0, fx1, fy1 = first["box"]
        if fx0 < cx0 or fy0 < cy0 or fx1 > cx1 or fy1 > cy1:
            raise PlanError(f"{first['name']} leaves the core")
        for second in macros[i + 1:]:
            sx0, sy0, sx1, sy1 = second["box"]
            if fx0 < sx1 + 2 * halo and sx0 < fx1 + 2 * halo and fy0 < sy1 + 2 * halo and sy0 < fy1 + 2 * halo:
                raise PlanError(f"{first['name']} and {second['name']} are closer than two halos")

    channels = []
    for west, east in (("u_desc_bank0", "u_desc_bank1"), ("u_desc_bank2", "u_desc_bank3")):
        box_w = next(m["box"] for m in macros if m["name"].startswith(west))
        box_e = next(m["box"] for m in macros if m["name"].startswith(east))
        channels.append([round(box_w[2] + halo, 3), box_w[1], round(box_e[0] - halo, 3), box_w[3]])
    return macros, channels


# ---------------------------------------------------------------- power straps
def strap_spans(layer, core):
    """Spans of the core grid's straps on a layer, across its direction."""
    values = os.environ.get(f"PDN_{layer}")
    if not values:
        return []
    width, spacing, pitch, offset = map(float, values.split())
    vertical = layer in ("M5", "M7", "M9")
    low, high = (core[0], core[2]) if vertical else (core[1], core[3])
    spans = []
    start = low + offset
    while start < high:
        for edge in (start, start + width + spacing):
            spans.append((edge, edge + width))
        start += pitch
    return spans


# ---------------------------------------------------------------- pins
def pin_slots(layers, pitch_setting, axis, centre, count, anchor, tracks, widths, core, keep_out):
    """Positions along an edge for count pins, with pin anchor at the centre.

    Each layer gets one slot every pitch on its own tracks, away from the
    power straps of that layer and from keep_out spans.
    """
    pitch = setting(pitch_setting)
    reach = pitch * count
    candidates = []
    for rank, layer in enumerate(layers):
        offset, track_pitch = tracks[layer][axis]
        step = max(1, round(pitch / track_pitch))
        first = round((centre - reach + rank * pitch / len(layers) - offset) / track_pitch)
        clearance = widths[layer] / 2 + widths[layer] + 0.02
        blocked = strap_spans(layer, core) + keep_out
        for n in range(first, first + 2 * step * count + step, step):
            position = round(offset + n * track_pitch, 3)
            if any(low - clearance < position < high + clearance for low, high in blocked):
                continue
            candidates.append((position, layer))
    candidates.sort()
    middle = min(range(len(candidates)), key=lambda i: abs(candidates[i][0] - centre))
    first = middle - anchor
    chosen = candidates[first:first + count]
    if first < 0 or first + count > len(candidates) or \
            any(chosen[0][0] < high and low < chosen[-1][0] for low, high in keep_out):
        raise PlanError(f"no room for {count} pins at {centre} on {' '.join(layers)} between keep-outs")
    return chosen


def bus(names, ports):
    """Port bits of the named buses and scalars, in the order given."""
    chosen = []
    for name in names:
        descending = name.startswith("-")
        name = name.lstrip("-")
        bits = [port for port, _ in ports if port == name or port.startswith(name + "[")]
        bits.sort(key=lambda port: int(port[port.index("[") + 1:-1]) if "[" in port else 0,
                  reverse=descending)
        chosen.extend(bits)
    return chosen


def place_pins(die, core, ports, tracks, widths, macros, channels):
    length = setting("PIN_LENGTH")
    chain_layers = os.environ["CHAIN_PIN_LAYERS"].split()
    window_layers = os.environ["WINDOW_PIN_LAYERS"].split()
    pins = []

    # chain: twins share offset, layer and width
    twins = [(f"chain_w_data[{i}]", f"chain_e_data[{i}]") for i in range(64)]
    twins += [("chain_w_valid", "chain_e_valid"), ("chain_w_last", "chain_e_last"),
              ("chain_w_dest[0]", "chain_e_dest[0]"), ("chain_w_dest[1]", "chain_e_dest[1]"),
              ("chain_w_credit", "chain_e_credit")]
    twins += [(f"chain_w_data[{i}]", f"chain_e_data[{i}]") for i in range(64, 128)]
    slots = pin_slots(chain_layers, "CHAIN_PIN_PITCH", "y", (die[1] + die[3]) / 2, len(twins), len(twins) // 2,
                      tracks, widths, core, [])
    for (west, east), (y, layer) in zip(twins, slots):
        size = [length, widths[layer]]
        pins.append({"name": west, "edge": "west", "layer": layer, "at": [die[0] + length / 2, y], "size": size})
        pins.append({"name": east, "edge": "east", "layer": layer, "at": [die[2] - length / 2, y], "size": size})

    def macro_spans(edge_y):
        halo = setting("MACRO_HALO")
        boxes = [m["box"] for m in macros] + channels
        return [(box[0] - halo, box[2] + halo) for box in boxes if box[1] - halo <= edge_y <= box[3] + halo]

    # keypoint and result stream, south window
    south = bus(["-kp_data", "kp_valid", "kp_last", "kp_ready", "res_ready", "res_valid", "res_data"], ports)
    slots = pin_slots(window_layers, "WINDOW_PIN_PITCH", "x", setting("SOUTH_WINDOW_X"), len(south), len(south) // 2,
                      tracks, widths, core, macro_spans(core[1]))
    for name, (x, layer) in zip(south, slots):
        pins.append({"name": name, "edge": "south", "layer": layer, "at": [x, die[1] + length / 2],
                     "size": [widths[layer], length]})

    # configuration port, clocks, resets and test, north window with clk at its centre
    north = bus(["-hwdata", "-haddr", "-hsize", "-htrans", "hwrite", "hsel", "hready", "hresetn", "hclk",
                 "-scan_in", "test_mode", "scan_en", "rst_n", "clk", "scan_out", "irq", "hresp",
                 "hreadyout", "hrdata"], ports)
    slots = pin_slots(window_layers, "WINDOW_PIN_PITCH", "x", setting("NORTH_WINDOW_X"), len(north), north.index("clk"),
                      tracks, widths, core, macro_spans(core[3]))
    for name, (x, layer) in zip(north, slots):
        pins.append({"name": name, "edge": "north", "layer": layer, "at": [x, die[3] - length / 2],
                     "size": [widths[layer], length]})

    placed = {pin["name"] for pin in pins}
    missing = [port for port, _ in ports if port not in placed]
    if missing:
        raise PlanError("ports without a pin place: " + " ".join(missing[:10]))
    if len(placed) != len(pins):
        raise PlanError("a port was given two pin places")
    return pins


def window(pins, edge):
    xs = [pin["at"][0] for pin in pins if pin["edge"] == edge]
    ys = [pin["at"][1] for pin in pins if pin["edge"] == edge]
    return [min(xs), min(ys), max(xs), max(ys)]


# ---------------------------------------------------------------- output
def write_tcl(path, die, core, macros, channels, pins):
    with open(path, "w") as out:
        out.write("# " + "=" * 76 + "\n# floorplan_plan.tcl\n# Macro and pin places written by floorplan.py\n"
                  "# " + "=" * 76 + "\n\n")
        out.write(f"set die_area  {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        out.write(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}\n\n")
        out.write("# macros\nset macro_places {\n")
        for macro in macros:
            out.write(f"    {{{macro['name']} {macro['box'][0]:.3f} {macro['box'][1]:.3f} {macro['orient']}}}\n")
        out.write("}\n\n# read channels between facing banks\nset bank_channels {\n")
        for box in channels:
            out.write(f"    {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        out.write("}\n\n# pins\nset pin_places {\n")
        for pin in pins:
            out.write(f"    {{{pin['name']} {pin['layer']} {pin['at'][0]:.3f} {pin['at'][1]:.3f} "
                      f"{pin['size'][0]:.3f} {pin['size'][1]:.3f}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = os.environ["MACRO_LEFS"].split()
    sizes = macro_sizes(lefs)
    tracks = layer_tracks(os.environ["TRACKS_TCL"])
    widths = layer_widths(os.environ["TECH_LEF"])

    try:
        die, core = die_and_core()
        macros, channels = place_macros(core, sizes, netlist_macros(args.netlist, sizes))
        pins = place_pins(die, core, netlist_ports(args.netlist), tracks, widths, macros, channels)
    except PlanError as error:
        print(f"floorplan: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    write_tcl(os.path.join(args.out, "floorplan_plan.tcl"), die, core, macros, channels, pins)
    plan = {"die": die, "core": core, "macros": macros, "bank_channels": channels,
            "halo": setting("MACRO_HALO"), "pins": pins,
            "windows": {edge: window(pins, edge) for edge in ("west", "east", "south", "north")},
            "utilization_target": setting("UTILIZATION_TARGET"),
            "outline_frozen": os.environ.get("OUTLINE_FROZEN", "0") == "1",
            "routing_layers": [os.environ["MIN_ROUTING_LAYER"], os.environ["MAX_ROUTING_LAYER"]],
            "supply_layers": ["M8", os.environ["MAX_SUPPLY_LAYER"]],
            "power_pin_layer": os.environ["PDN_PIN_LAYER"],
            "scan": {"chains": int(os.environ["SCAN_CHAINS"]), "max_length": int(os.environ["SCAN_MAX_LENGTH"]),
                     "fabric_chain": int(os.environ["SCAN_FABRIC_CHAIN"]),
                     "fabric_clock": os.environ["SCAN_FABRIC_CLOCK"]}}
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)

    for macro in macros:
        box = " ".join(f"{v:8.3f}" for v in macro["box"])
        print(f"{macro['name']:24s} {macro['orient']:3s} {box}  {macro['role']}")
    for edge, box in plan["windows"].items():
        print(f"{edge:6s} window {' '.join(f'{v:8.3f}' for v in box)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
