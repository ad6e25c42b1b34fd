#!/usr/bin/env python3
# ============================================================================
# unit_cells.py
# Synthesized cells of each unit, by instance prefix
# ============================================================================

import argparse
import collections
import re
import sys

from cell_report import kind, read_masters

TOP = "mantella_fmu"
WRAPPERS = ("fmu_sram_256x256", "fmu_sram_256x64", "fmu_sram_256x34", "fmu_reset_sync", "fmu_sync",
            "fmu_clock_gate")
SHARED = "shared"


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------- top RTL
def read_units(path):
    """Instance name and module of every unit and wrapper in the top module."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    pattern = re.compile(r"\b(fmu_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(")
    instances = {match.group(2): match.group(1) for match in pattern.finditer(text)}
    if not any(module not in WRAPPERS for module in instances.values()):
        raise NetlistError(f"no unit instance found in {path}")
    return instances


# ---------------------------------------------------------------- netlist
def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unbalanced concatenation {text[:60]}")
        return [net.strip() for net in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    """Cells of the one flat module, each as (master, {pin: [nets]}), and net aliases."""
    cells = {}
    aliases = {}
    modules = 0
    current = None
    in_header = False
    instance_line = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($")
    pin_line = re.compile(r"^\.(\w+)\((.*)\),?$")
    assign_line = re.compile(r"^assign\s+(\\\S+\s|[\w$.\[\]]+)\s*=\s*(\\\S+\s|[\w$.\[\]']+)\s*;$")
    with open(path) as netlist:
        for number, raw in enumerate(netlist, 1):
            line = raw.strip()
            if not line or line.startswith("//") or (line.startswith("/*") and line.endswith("*/")):
                continue
            if in_header:
                in_header = not line.endswith(");")
                continue
            if line.startswith("module "):
                modules += 1
                in_header = not line.endswith(");")
                continue
            if line == "endmodule" or re.match(r"^(input|output|inout|wire)\b.*;$", line):
                continue
            if current is not None:
                if line == ");":
                    current = None
                    continue
                match = pin_line.match(line)
                if not match:
                    raise NetlistError(f"{path}:{number}: unread pin line: {line[:80]}")
                cells[current][1][match.group(1)] = split_nets(match.group(2))
                continue
            match = instance_line.match(line)
            if match:
                current = match.group(2).lstrip("\\")
                cells[current] = (match.group(1), {})
                continue
            match = assign_line.match(line)
            if match:
                aliases[match.group(1).strip()] = match.group(2).strip()
                continue
            raise NetlistError(f"{path}:{number}: unread line: {line[:80]}")
    if modules != 1:
        raise NetlistError(f"{path} holds {modules} modules, a flat netlist holds one")
    if not cells:
        raise NetlistError(f"{path} holds no cell")
    return cells, aliases


# ---------------------------------------------------------------- connectivity
def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def pin_direction(masters, master, pin):
    pins = masters[master]["pins"]
    for name in (pin, pin + "[0]"):
        if name in pins:
            return pins[name]["direction"]
    raise NetlistError(f"pin {pin} is not in the LEF view of {master}")


def connect(cells, masters, aliases):
    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    outputs = {}
    inputs = {}
    for name, (master, pins) in cells.items():
        outputs[name] = []
        inputs[name] = []
        for pin, nets in pins.items():
            driving = pin_direction(masters, master, pin) == "OUTPUT"
            for net in nets:
                if not net or "'" in net:
                    continue
                net = resolve(net, aliases)
                (drivers if driving else loads)[net].add(name)
                (outputs if driving else inputs)[name].append(net)
    return drivers, loads, outputs, inputs


# ---------------------------------------------------------------- attribution
def prefix_owner(name, instances):
    if "." not in name:
        return None
    prefix = name.split(".", 1)[0]
    if prefix not in instances:
        raise NetlistError(f"instance {name} has the prefix {prefix}, which the top module does not instantiate")
    return TOP if instances[prefix] in WRAPPERS else prefix


def reached_owners(start, neighbours, cells_on, owners):
    """Owners of the first prefixed cells reached from start through cells without a prefix."""
    found = set()
    seen = {start}
    stack = [start]
    while stack:
        cell = stack.pop()
        for net in neighbours[cell]:
            for other in cells_on[net]:
                if other in seen:
                    continue
                seen.add(other)
                if owners[other] is not None:
                    found.add(owners[other])
                else:
                    stack.append(other)
    return found


def attribute(cells, masters, instances, aliases):
    drivers, loads, outputs, inputs = connect(cells, masters, aliases)
    owners = {name: prefix_owner(name, instances) for name in cells}
    if not any(owner not in (None, TOP) for owner in owners.values()):
        raise NetlistError("no cell carries a unit prefix (u_name.), so the netlist cannot be split by unit")

    counted = {}
    for name, owner in owners.items():
        if owner is not None:
            counted[name] = (owner, "prefix")
            continue
        ahead = reached_owners(name, outputs, loads, owners)
        if len(ahead) == 1:
            counted[name] = (ahead.pop(), "traced")
            continue
        behind = reached_owners(name, inputs, drivers, owners)
        if len(behind) == 1:
            counted[name] = (behind.pop(), "traced")
        elif not ahead and not behind:
            counted[name] = (TOP, "traced")
        else:
            counted[name] = (SHARED, "traced")
    return counted


# ---------------------------------------------------------------- report
def report(netlist, cells, masters, instances, counted):
    rows = collections.defaultdict(collections.Counter)
    for name, (owner, how) in counted.items():
        if kind(cells[name][0], masters) in ("macro", "physical"):
            continue
        rows[owner][how] += 1

    units = [instance for instance, module in instances.items() if module not in WRAPPERS]
    missing = [unit for unit in units if not rows[unit]]
    if missing:
        raise NetlistError("units without a synthesized cell: " + " ".join(missing))

    print(f"synthesized cells of each unit, counted by instance prefix (u_name.) in {netlist}")
    print("a cell without a prefix is counted with the one unit whose registers it feeds, else with the")
    print("one unit that feeds it, else as shared; macros and physical cells are left out")
    print()
    print(f"{'unit':18s} {'instance':14s} {'prefix':>8s} {'traced':>8s} {'cells':>8s}")
    total = collections.Counter()
    for owner in units + [TOP, SHARED]:
        module = instances.get(owner, TOP if owner == TOP else "")
        label = owner if owner in instances else "(top level)" if owner == TOP else "(several)"
        row = rows[owner]
        total.update(row)
        print(f"{module or SHARED:18s} {label:14s} {row['prefix']:8d} {row['traced']:8d} "
              f"{row['prefix'] + row['traced']:8d}")
    print(f"{'total':18s} {'':14s} {total['prefix']:8d} {total['traced']:8d} "
          f"{total['prefix'] + total['traced']:8d}")


def main():
    parser = argparse.ArgumentParser(description="Synthesized cells of each unit, by instance prefix")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top-rtl", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()

    try:
        masters = read_masters(args.lefs)
        instances = read_units(args.top_rtl)
        cells, aliases = read_netlist(args.netlist)
        unknown = sorted({master for master, _ in cells.values() if master not in masters})
        if unknown:
            raise NetlistError("cells without a LEF view: " + " ".join(unknown))
        counted = attribute(cells, masters, instances, aliases)
        report(args.netlist, cells, masters, instances, counted)
    except (OSError, NetlistError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
