#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed layout held to the floorplan and scan targets
# ============================================================================

import argparse
import collections
import json
import re
import sys

from cell_report import read_masters

LEGAL_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
REGISTERS = re.compile(r"^(SDF|DFF)")


# ---------------------------------------------------------------- DEF reader
def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as source:
        text = source.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = {"die": die, "components": {}, "pins": {}, "nets": {}, "special_layers": collections.defaultdict(set),
              "routed_layers": collections.defaultdict(set), "blockages": []}

    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        layout["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "at": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None}

    for item in statements(text, "PINS"):
        words = item.split()
        pin = {"net": re.search(r"\+ NET (\S+)", item).group(1),
               "direction": (re.search(r"\+ DIRECTION (\S+)", item) or [None, ""])[1],
               "use": (re.search(r"\+ USE (\S+)", item) or [None, "SIGNAL"])[1],
               "shapes": []}
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            ox, oy = (int(place.group(2)), int(place.group(3))) if place else (0, 0)
            pin["shapes"].append((layer, (ox + int(x0)) / scale, (oy + int(y0)) / scale,
                                  (ox + int(x1)) / scale, (oy + int(y1)) / scale))
        layout["pins"][words[1]] = pin

    for item in statements(text, "NETS"):
        words = item.split()
        net = words[1]
        head = item.split("+")[0]
        layout["nets"][net] = re.findall(r"\( (\S+) (\S+) \)", head)
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", item):
            layout["routed_layers"][layer].add(net)

    for item in statements(text, "SPECIALNETS"):
        net = item.split()[1]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", item):
            layout["special_layers"][net].add(layer)

    for item in statements(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if rect and "PLACEMENT" in item:
            layout["blockages"].append([float(v) / scale for v in rect.groups()])
    return layout


# ---------------------------------------------------------------- results
class Results:
    def __init__(self):
        self.failed = 0

    def line(self, state, name, text):
        if state == "FAIL":
            self.failed += 1
        print(f"{state:5s} {name:22s} {text}")

    def check(self, ok, name, text):
        self.line("PASS" if ok else "FAIL", name, text)


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# ---------------------------------------------------------------- outline and utilization
def check_outline(layout, plan, masters, results, stage):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    results.check(abs(width / height - 2.0) < 0.01 and [round(v, 3) for v in die] == [round(v, 3) for v in plan["die"]],
                  "outline", f"die {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")

    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for component in layout["components"].values():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = plan["utilization_target"]
    implied = ((cell_area + macro_area) / (target / 100.0) / 2.0) ** 0.5
    text = (f"{utilization:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f}, macros {macro_area:.0f}); "
            f"target {target}% gives a core of {2 * implied:.1f} x {implied:.1f} um")
    # The outline is sized for the target at RTL freeze and then stays fixed,
    # so a routed design has the utilization that its cells give. Only an
    # overfull core fails. Before the freeze the clock tree and repair add
    # about a tenth to the cell area (run r05), so a placed design stands up
    # to 3 points below the target.
    if utilization > target + 1.5:
        results.check(False, "utilization", text)
    elif not plan["outline_frozen"]:
        results.line("OPEN", "utilization", text + "; the outline is a trial until RTL freeze")
    elif stage == "routed":
        results.line("INFO", "utilization", text + "; routed, with the outline fixed at RTL freeze")
    else:
        results.check(utilization >= target - 3.0, "utilization", text + "; placed, at most 3 points below")


# ---------------------------------------------------------------- macros
def check_macros(layout, plan, masters, results):
    core = plan["core"]
    halo = plan["halo"]
    macros = {name: c for name, c in layout["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    planned = {m["name"]: m for m in plan["macros"]}
    boxes = {}
    for name, macro in sorted(macros.items()):
        box = box_of(macro, masters)
        boxes[name] = box
        plan_entry = planned.get(name.replace("\\", ""))
        legal = macro["orient"] in LEGAL_ORIENTS
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        as_planned = plan_entry is not None and \
            [round(v, 3) for v in box] == [round(v, 3) for v in plan_entry["box"]] and \
            LEGAL_ORIENTS.get(macro["orient"]) == plan_entry["orient"]
        results.check(legal and inside and as_planned and macro["status"] == "FIXED",
                      "macro " + name.split(".")[0],
                      f"{macro['master']} {LEGAL_ORIENTS.get(macro['orient'], macro['orient'])} "
                      f"at ({box[0]:.3f}, {box[1]:.3f}) {macro['status'].lower()}"
                      + ("" if legal else "; orientation outside R0, R180, MX, MY")
                      + ("" if inside else "; outside the core")
                      + ("" if as_planned else "; not as planned"))

    # keep-outs between macros, and room in front of each pin edge
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            grown = [boxes[first][0] - 2 * halo, boxes[first][1] - 2 * halo,
                     boxes[first][2] + 2 * halo, boxes[first][3] + 2 * halo]
            if overlaps(grown, boxes[second]):
                results.check(False, "macro spacing", f"{first} and {second} closer than two halos")
    blocked_edges = []
    for name in names:
        side = PIN_SIDE.get(macros[name]["orient"])
        box = boxes[name]
        front = [box[2], box[1], box[2] + 2 * halo, box[3]] if side == "east" else \
            [box[0] - 2 * halo, box[1], box[0], box[3]]
        if side is None or front[0] < core[0] or front[2] > core[2] or \
                any(overlaps(front, boxes[other]) for other in names if other != name):
            blocked_edges.append(f"{name} ({side})")
    results.check(not blocked_edges, "macro pins",
                  f"pin edges face {2 * halo:.2f} um of free core; {len(blocked_edges)} do not"
                  + (f", first {blocked_edges[0]}" if blocked_edges else ""))

    intruders = []
    buffers_only = []
    for name, component in layout["components"].items():
        if name in macros or component["at"] is None:
            continue
        box = box_of(component, masters)
        for macro, macro_box in boxes.items():
            keep_out = [macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo]
            if overlaps(box, keep_out):
                intruders.append(f"{name} in the keep-out of {macro}")
        for channel in layout["blockages"]:
            if overlaps(box, channel) and not re.match(r"^(BUF|HB|INV|TAPCELL)", component["master"]):
                buffers_only.append(name)
    results.check(not intruders, "macro keep-outs",
                  f"{len(intruders)} cells within {halo} um of a macro" + (f", first {intruders[0]}" if intruders else ""))
    results.line("INFO", "read channels",
                 f"{len(buffers_only)} logic cells in the channels between facing banks")


# ---------------------------------------------------------------- pins
def pin_edge(pin, die):
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    if abs(x0 - die[0]) < 1e-3:
        return "west"
    if abs(x1 - die[2]) < 1e-3:
        return "east"
    if abs(y0 - die[1]) < 1e-3:
        return "south"
    if abs(y1 - die[3]) < 1e-3:
        return "north"
    return "inside"


def wanted_edge(name):
    if name.startswith("chain_w_"):
        return "west"
    if name.startswith("chain_e_"):
        return "east"
    if name.startswith(("kp_", "res_")):
        return "south"
    return "north"


def check_pins(layout, plan, results):
    die = layout["die"]
    windows = plan["windows"]
    wrong = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            wrong.append(f"{name} has no shape")
            continue
        edge = pin_edge(pin, die)
        if edge != wanted_edge(name):
            wrong.append(f"{name} on the {edge} edge")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        window = windows[edge]
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        low, high = (window[1], window[3]) if edge in ("west", "east") else (window[0], window[2])
        if not low - 1e-3 <= along <= high + 1e-3:
            wrong.append(f"{name} outside its window")
    results.check(not wrong, "pin sides",
                  f"{len(layout['pins'])} pins; {len(wrong)} off their edge or window"
                  + (f", first {wrong[0]}" if wrong else ""))

    mismatched = []
    twins = 0
    for name, pin in layout["pins"].items():
        if not name.startswith("chain_w_"):
            continue
        twin = layout["pins"].get("chain_e_" + name[len("chain_w_"):])
        if twin is None:
            mismatched.append(f"{name} has no twin")
            continue
        twins += 1
        west = pin["shapes"][0]
        east = twin["shapes"][0]
        same = west[0] == east[0] and abs(west[2] - east[2]) < 1e-4 and abs(west[4] - east[4]) < 1e-4 and \
            abs((west[3] - west[1]) - (east[3] - east[1])) < 1e-4
        if not same:
            mismatched.append(f"{name} against its twin")
    results.check(not mismatched and twins > 0, "chain twins",
                  f"{twins} pairs; {len(mismatched)} differ in offset, layer or width"
                  + (f", first {mismatched[0]}" if mismatched else ""))


# ---------------------------------------------------------------- scan chains
class Netlist:
    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.masters = masters
        self.pins_of = collections.defaultdict(dict)
        self.port_net = {}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pins_of[inst][pin] = net
        self.connections = layout["nets"]
        self.ports = layout["pins"]

    def direction(self, inst, pin):
        master = self.masters[self.components[inst]["master"]]
        return master["pins"].get(pin, {}).get("direction", "")

    def driver(self, net):
        for inst, pin in self.connections.get(net, []):
            if inst == "PIN":
                if self.ports[pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def master(self, inst):
        return self.components[inst]["master"]

    def clock_port(self, net):
        for _ in range(16):
            found = self.driver(net)
            if found is None:
                return ""
            inst, pin = found
            if inst == "PIN":
                return pin
            master = self.master(inst)
            if master.startswith("ICG"):
                net = self.pins_of[inst].get("CLK")
            elif BUFFERS.match(master) or INVERTERS.match(master):
                net = self.pins_of[inst].get("A")
            else:
                return ""
        return ""

    def domain(self, inst):
        return self.clock_port(self.pins_of[inst].get("CLK"))

    def scan_loads(self, net):
        """SI pins and output ports reached from a net through buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.connections.get(current, []):
                if inst == "PIN":
                    if self.ports[pin]["direction"] == "OUTPUT" and pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and (BUFFERS.match(self.master(inst)) or INVERTERS.match(self.master(inst))):
                    output = self.pins_of[inst].get("Y")
                    if output:
                        queue.append(output)
        return found

    def takes_other_domain(self, inst, domain):
        nets = [self.pins_of[inst].get("D")]
        for _ in range(4):
            following = []
            for net in nets:
                found = self.driver(net) if net else None
                if found is None or found[0] == "PIN":
                    continue
                source = found[0]
                if REGISTERS.match(self.master(source)):
                    if self.domain(source) != domain:
                        return True
                    continue
                for pin, input_net in self.pins_of[source].items():
                    if self.direction(source, pin) == "INPUT":
                        following.append(input_net)
            nets = following
        return False


def check_scan(layout, plan, masters, results):
    netlist = Netlist(layout, masters)
    scan = plan["scan"]
    flops = {name for name, c in layout["components"].items() if c["master"].startswith("SDF")}
    plain = [name for name, c in layout["components"].items()
             if re.match(r"^DFF[HL]QN", c["master"])]
    # Spare flip-flops (release 1.2) are clocked and chained like the others,
    # so they are counted with them and named apart.
    spares = [name for name in flops if name.replace("\\", "").startswith("spare_")]
    results.check(not plain, "scan flip-flops",
                  f"{len(flops)} scan flip-flops, {len(spares)} of them spares for metal fixes; "
                  f"{len(plain)} plain flip-flops left"
                  + (f", first {plain[0]}" if plain else ""))

    chained = set()
    problems = []
    lengths = []
    for chain in range(scan["chains"]):
        port = f"scan_in[{chain}]"
        net = netlist.port_net.get(port) or netlist.port_net.get(port.replace("[", "\\[").replace("]", "\\]"))
        members = []
        while net is not None:
            loads = netlist.scan_loads(net)
            if len(loads) != 1:
                problems.append(f"chain {chain} forks or breaks after {len(members)} flops")
                break
            inst, pin = loads[0]
            if inst == "PIN":
                if pin.replace("\\", "") != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {pin}")
                break
            if inst in chained:
                problems.append(f"chain {chain} meets {inst} twice")
                break
            members.append(inst)
            chained.add(inst)
            net = netlist.pins_of[inst].get("QN")
        lengths.append(len(members))
        if not members:
            problems.append(f"chain {chain} is empty")
            continue
        domains = {netlist.domain(inst) for inst in members}
        if len(domains) != 1:
            problems.append(f"chain {chain} mixes clocks {' '.join(sorted(domains))}")
        if len(members) > scan["max_length"]:
            problems.append(f"chain {chain} holds {len(members)} flops")
        domain = domains.pop()
        if netlist.takes_other_domain(members[-1], domain):
            problems.append(f"chain {chain} ends on a synchronizer's first stage {members[-1]}")
        if chain == scan["fabric_chain"] and domain != scan["fabric_clock"]:
            problems.append(f"chain {chain} is not on {scan['fabric_clock']}")
    missing = len(flops - chained)
    if missing:
        problems.append(f"{missing} scan flip-flops in no chain")
    results.check(not problems, "scan chains",
                  f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops (at most {scan['max_length']})"
                  + (f"; {problems[0]}" if problems else ""))


# ---------------------------------------------------------------- layers
def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def check_layers(layout, plan, results):
    low, high = plan["routing_layers"]
    supply_low, supply_high = plan["supply_layers"]
    settings_ok = 1 <= layer_number(low) <= layer_number(high) <= 7 and \
        layer_number(supply_low) == 8 and layer_number(supply_high) == 9
    signal_pins = [name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                   and any(layer_number(shape[0]) > 7 for shape in pin["shapes"])]
    routed = sorted(layer for layer in layout["routed_layers"] if layer_number(layer) > 7)
    results.check(settings_ok and not signal_pins and not routed, "signal layers",
                  f"signals on {low} to {high}; {len(signal_pins)} signal pins and "
                  f"{len(routed)} routed layers above M7")

    supply_pins = {shape[0] for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")
                   for shape in pin["shapes"]}
    faults = []
    for net in ("VDD", "VSS"):
        layers = layout["special_layers"].get(net, set())
        if not {"M8", "M9"} <= layers:
            faults.append(f"{net} has no straps on M8 and M9")
    if supply_pins != {plan["power_pin_layer"]}:
        faults.append(f"supply pins on {' '.join(sorted(supply_pins)) or 'no layer'}")
    results.check(not faults, "supply layers",
                  f"straps up to M9, block pins on {' '.join(sorted(supply_pins))}"
                  + (f"; {faults[0]}" if faults else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    args = parser.parse_args()

    with open(args.plan) as source:
        plan = json.load(source)
    masters = read_masters(args.lefs)
    layout = read_def(args.layout)
    unknown = {c["master"] for c in layout["components"].values()} - set(masters)
    if unknown:
        print("FAIL  views                  no LEF for " + " ".join(sorted(unknown)))
        return 1

    results = Results()
    check_outline(layout, plan, masters, results, args.stage)
    check_macros(layout, plan, masters, results)
    check_pins(layout, plan, results)
    check_scan(layout, plan, masters, results)
    check_layers(layout, plan, results)
    print(f"{'FAILED' if results.failed else 'PASSED'}: {results.failed} checks failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
