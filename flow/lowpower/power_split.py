#!/usr/bin/env python3
# ============================================================================
# power_split.py
# Sign-off power by class and by unit
# ============================================================================

import argparse
import gzip
import json
import math
import os
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]

TOLERANCE = 1e-6
CLOCK_SLEW_PS = 20.0
SENSITIVITY_PS = (10.0, 30.0)
BOUND_MARGIN = 0.01
IDLE_BAND = 0.05
FULL_RATE = 0.01

FIGURES = ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "pad_power_mw")

CLASSES = {
    "clock_tree": "clock tree buffers and wires",
    "clock_gates": "clock gates",
    "flop_clock_pins": "flip-flop clock pins (estimate)",
    "flop_other": "other flip-flop power",
    "combinational": "combinational cells",
    "physical": "fill, tap and decap cells",
    "sram_views": "SRAM views",
    "assumed_sram": "assumed SRAM power",
}

# Masters by family, from their names
STANDARD = r"_ASAP7_75t_(?:R|L|SL|SRAM)$"
FAMILIES = (
    ("view", re.compile(r"^fakeram\w*$")),
    ("clock gate", re.compile(r"^ICGx\w+" + STANDARD)),
    ("register", re.compile(r"^(?:SDF[HL]|DFF\w*|DHL|DLL)x\w+" + STANDARD)),
    ("physical", re.compile(r"^(?:FILLER|FILLERxp5|DECAPx\d+|TAPCELL)" + STANDARD)),
    ("buffer", re.compile(r"^(?:BUF|INV|CKINVDC|HB\d)x?\w*" + STANDARD)),
    ("tie", re.compile(r"^TIE(?:HI|LO)x\w+" + STANDARD)),
    ("logic", re.compile(r"^(?:A2O1A1I|A2O1A1O1I|AND\d|AOI?\d+|FA|HA|MAJI?|NAND\d|NOR\d|O2A1O1I|OAI?\d+"
                         r"|OR\d|XNOR\d|XOR\d)x\w+" + STANDARD)),
)

# Top-level instances, which have no unit in their name
TOP_ROWS = (
    ("top: hold buffers", re.compile(r"^hold\d+$")),
    ("top: repair buffers", re.compile(r"^(?:rebuffer|split|input|output|load_slew|wire|max_length)\d+$")),
    ("top: repair logic", re.compile(r"^remap\d+$")),
    ("top: spare cells", re.compile(r"^spare_\w+$")),
    ("top: scan output buffers", re.compile(r"^scan_out_buffer_\d+$")),
    ("top: logic without a unit name", re.compile(r"^_\d+_(?:_\d+)?$")),
    ("top: fill, tap and decap", re.compile(r"^(?:FILLER|PHY_EDGE_ROW|TAP_TAPCELL_ROW|decap)_\w+$")),
)
TOP_CLOCK = "top: clock tree"


class Failure(Exception):
    pass


def read_text(path, what, lines=True):
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {what}: {error}")
    if lines and text and not text.endswith("\n"):
        raise Failure(f"{path} ends in the middle of a line, so it was cut short")
    return text


def parse_float(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


# ---------------------------------------------------------------- report
def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path, "the sign-off report", lines=False))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures section")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise Failure(f"{path} has no figure {name}")
        values[name] = float(value)

    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or "items" not in power:
        raise Failure(f"{path} has no power check")
    total = [str(item.get("text", "")) for item in power["items"]
             if isinstance(item, dict) and item.get("name") == "total"]
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total[0]) if total else None
    if not found:
        raise Failure(f"{path}: the power check has no total item naming its run, mode and corner")
    return {
        "name": report.get("name") or folder.name,
        "figures": values,
        "run": found.group(1),
        "mode": found.group(2),
        "corner": found.group(3),
        "status": power.get("status", "unknown"),
    }


def read_limits(path):
    try:
        limits = tomllib.loads(read_text(path, "the limits", lines=False))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path} is not TOML: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise Failure(f"{path} has no [power] macro_mw table")
    for cell, value in macro_mw.items():
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Failure(f"{path}: macro_mw of {cell} is not a number")
    return {cell: float(value) for cell, value in macro_mw.items()}


# ---------------------------------------------------------------- power tables
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read_instances(path):
    lines = read_text(path, "the instance table").splitlines()
    if not lines or lines[0] != HEADER:
        raise Failure(f"{path} does not start with the header '{HEADER}'")
    instances = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path} line {line_number}"
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise Failure(f"{where} is not understood: '{line}'")
        name, cell = fields[:2]
        internal, switching, leakage, total = (parse_float(field, where) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Failure(f"{where}: internal, switching and leakage of {name} do not add up to its total")
        if name in instances:
            raise Failure(f"{where}: {name} is listed twice")
        instances[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                           "total": total}
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


def read_clocks(path):
    sequential = set()
    clock = set()
    clocks = []
    finished = False
    for line_number, line in enumerate(read_text(path, "the clock groups").splitlines(), 1):
        words = line.split()
        if finished:
            raise Failure(f"{path} line {line_number} follows SCRIPT FINISHED: '{line}'")
        if len(words) == 3 and words[:2] == ["GROUP", "sequential"]:
            sequential.add(words[2])
        elif len(words) == 3 and words[:2] == ["GROUP", "clock"]:
            clock.add(words[2])
        elif len(words) == 4 and words[0] == "CLOCK":
            period = parse_float(words[2], f"{path} line {line_number}")
            if period <= 0 or not words[3].isdigit():
                raise Failure(f"{path} line {line_number} is not understood: '{line}'")
            clocks.append({"name": words[1], "period_s": period, "registers": int(words[3])})
        elif words == ["SCRIPT", "FINISHED"]:
            finished = True
        elif words:
            raise Failure(f"{path} line {line_number} is not understood: '{line}'")
    if not finished:
        raise Failure(f"{path} has no SCRIPT FINISHED line, so the clock groups are incomplete")
    if not clocks:
        raise Failure(f"{path} names no clock")
    return sequential, clock, clocks


ACTIVITY = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    tail = False
    for line_number, line in enumerate(read_text(path, "the activity").splitlines(), 1):
        if tail:
            continue
        found = ACTIVITY.match(line)
        if found:
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            where = f"{path} line {line_number}"
            if name in activity:
                raise Failure(f"{where}: {name} is set twice")
            activity[name] = (parse_float(found.group(2), where), parse_float(found.group(3), where))
        # The file ends with the loop that applies the table.
        elif line.startswith("foreach "):
            tail = True
        elif line.strip():
            raise Failure(f"{path} line {line_number} is not understood: '{line}'")
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


def read_library_list(path):
    text = read_text(path, "the power script")
    found = re.search(r"^set ::so::libs \[list ((?:\"[^\"]*\"\s*)+)\]$", text, re.M)
    if not found:
        raise Failure(f"{path} has no 'set ::so::libs [list ...]' line")
    return [pathlib.Path(name) for name in re.findall(r'"([^"]*)"', found.group(1))]


# ---------------------------------------------------------------- Liberty
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\s*\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


def liberty_tokens(text, start):
    for found in LIBERTY_TOKEN.finditer(text, start):
        token = found.group()
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        yield token


def parse_group(tokens, name, arguments, where):
    group = {"name": name, "args": arguments, "attrs": {}, "groups": []}
    for token in tokens:
        if token == "}":
            return group
        if token == ";":
            continue
        separator = next(tokens, None)
        if separator == ":":
            value = next(tokens, None)
            if value is None or next(tokens, None) != ";":
                raise Failure(f"{where}: attribute {token} of {name} is not understood")
            group["attrs"][token] = value.strip('"')
        elif separator == "(":
            values = []
            for item in tokens:
                if item == ")":
                    break
                if item != ",":
                    values.append(item.strip('"'))
            after = next(tokens, None)
            if after == "{":
                group["groups"].append(parse_group(tokens, token, values, where))
            elif after == ";":
                group["attrs"][token] = values
            else:
                raise Failure(f"{where}: {token} in {name} is not understood")
        else:
            raise Failure(f"{where}: '{token}' in {name} is not understood")
    raise Failure(f"{where}: group {name} is not closed")


def library_header(text, path):
    head = text[:text.find("cell (") if "cell (" in text else len(text)]
    time = re.search(r'time_unit\s*:\s*"1(ps|ns)"', head)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", head, re.I)
    voltage = re.search(r'voltage_unit\s*:\s*"1(mV|V)"', head)
    if not time or not capacitance or not voltage:
        raise Failure(f"{path}: time, capacitance or voltage unit not found")
    templates = {}
    for found in re.finditer(r"power_lut_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", head):
        variable = re.search(r"variable_1\s*:\s*(\w+)", found.group(2))
        templates[found.group(1)] = variable.group(1) if variable else None
    farad = float(capacitance.group(1)) * (1e-15 if capacitance.group(2).lower() == "ff" else 1e-12)
    volt = 1e-3 if voltage.group(1) == "mV" else 1.0
    return {
        "picoseconds": 1.0 if time.group(1) == "ps" else 1000.0,
        "joules": farad * volt * volt,
        "templates": templates,
    }


def read_cells(paths, names):
    """Parsed cell groups of the named cells, from the first library that holds each."""
    cells = {}
    wanted = set(names)
    for path in paths:
        if not wanted:
            break
        try:
            text = (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)).read()
        except OSError as error:
            raise Failure(f"cannot read the Liberty file {path}: {error}")
        header = None
        for found in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            if found.group(1) not in wanted:
                continue
            header = header or library_header(text, path)
            group = parse_group(liberty_tokens(text, found.end()), found.group(1), [], f"{path}, cell {found.group(1)}")
            cells[found.group(1)] = {"group": group, "library": str(path), **header}
            wanted.discard(found.group(1))
    if wanted:
        raise Failure(f"no Liberty file of the power script defines {', '.join(sorted(wanted))}")
    return cells


# ---------------------------------------------------------------- when expressions
def parse_when(text, where):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return lambda env: any(term(env) for term in terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return lambda env: sum(term(env) for term in terms) % 2 == 1

    def conjunction():
        factors = [literal()]
        # Juxtaposed literals are a product too
        while peek() is not None and (peek() in ("*", "&", "!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            factors.append(literal())
        return lambda env: all(item(env) for item in factors)

    def literal():
        token = peek()
        if token is None:
            raise Failure(f"{where}: when '{text}' ends early")
        take()
        if token == "!":
            inner = literal()
            result = lambda env: not inner(env)
        elif token == "(":
            result = disjunction()
            if peek() != ")":
                raise Failure(f"{where}: when '{text}' has an unclosed parenthesis")
            take()
        elif token in ("0", "1"):
            result = lambda env, value=token == "1": value
        elif re.match(r"[A-Za-z_]\w*$", token):
            variables.add(token)
            result = lambda env, name=token: env[name]
        else:
            raise Failure(f"{where}: when '{text}' is not understood at '{token}'")
        while peek() == "'":
            take()
            result = lambda env, inner=result: not inner(env)
        return result

    variables = set()
    expression = disjunction()
    if position != len(tokens):
        raise Failure(f"{where}: when '{text}' is not understood at '{tokens[position]}'")
    return expression, variables


# ---------------------------------------------------------------- clock pin model
def table_value(table, slew):
    if table is None:
        return 0.0
    index, values = table
    if index is None:
        return values[0]
    if len(index) == 1:
        return values[0]
    # Linear in slew, and extrapolated past either end as the timer does
    step = 0
    while step < len(index) - 2 and slew > index[step + 1]:
        step += 1
    low, high = index[step], index[step + 1]
    return values[step] + (values[step + 1] - values[step]) * (slew - low) / (high - low)


def read_table(group, templates, where):
    template = group["args"][0] if group["args"] else ""
    values = [parse_float(value, where) for item in group["attrs"].get("values", []) for value in item.split(",")]
    if template == "scalar":
        index = None
    else:
        if templates.get(template) != "input_transition_time":
            raise Failure(f"{where}: template {template} is not indexed by input transition time")
        index_text = group["attrs"].get("index_1")
        if not index_text:
            raise Failure(f"{where}: table has no index_1")
        index = [parse_float(value, where) for value in index_text[0].split(",")]
    if not values or (index is not None and len(values) != len(index)):
        raise Failure(f"{where}: table values do not match its index")
    return index, values


def clock_pin_model(cell, model, slews):
    """Energy of one clock pin transition (J) in every state of the when variables."""
    where = f"{model['library']}, cell {cell}"
    pins = [group for group in model["group"]["groups"] if group["name"] == "pin"
            and group["attrs"].get("clock") == "true"]
    if len(pins) != 1:
        raise Failure(f"{where} has {len(pins)} clock pins, not one")
    pin = pins[0]
    groups = []
    variables = set()
    for power in (group for group in pin["groups"] if group["name"] == "internal_power"):
        when = power["attrs"].get("when")
        expression, names = parse_when(when, where) if when else (lambda env: True, set())
        variables |= names
        tables = {group["name"]: read_table(group, model["templates"], where) for group in power["groups"]
                  if group["name"] in ("rise_power", "fall_power")}
        groups.append((expression, tables))
    if not groups:
        raise Failure(f"{where}: clock pin {pin['args'][0]} has no internal power")

    # The timer averages the rise and fall tables of every group and weights
    # each group by the chance of its when condition, for both supply pins.
    order = sorted(variables)
    energies = {}
    for slew in slews:
        picoseconds = slew / model["picoseconds"]
        vector = []
        for state in range(1 << len(order)):
            env = {name: bool(state >> bit & 1) for bit, name in enumerate(order)}
            vector.append(sum((table_value(tables.get("rise_power"), picoseconds)
                               + table_value(tables.get("fall_power"), picoseconds)) / 2
                              for expression, tables in groups if expression(env)) * model["joules"])
        energies[slew] = vector
    return {"pin": pin["args"][0], "variables": order, "energies": energies, "library": model["library"]}


def state_chances(duties):
    chances = [1.0]
    for duty in duties:
        chances = [chance * (1 - duty) for chance in chances] + [chance * duty for chance in chances]
    return chances


# ---------------------------------------------------------------- split
def family(cell, views):
    if cell in views:
        return "view"
    for name, pattern in FAMILIES:
        if pattern.match(cell):
            return name
    return None


def unit_of(name, in_clock):
    if "." in name:
        return name.split(".", 1)[0]
    if in_clock:
        return TOP_CLOCK
    for row, pattern in TOP_ROWS:
        if pattern.match(name):
            return row
    raise Failure(f"instance {name} has no unit in its name and fits no top-level row")


def empty_row():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}


def add(row, power, cells=1):
    row["cells"] += cells
    for key in ("internal", "switching", "leakage", "total"):
        row[key] += power[key]


def split(folder, limits_path, slew):
    report = read_report(folder)
    figures = report["figures"]
    if limits_path is None:
        limits_path = ROOT / "signoff" / f"{report['name']}.limits.toml"
    macro_mw = read_limits(limits_path)
    instances = read_instances(folder / "power" / "instances.tsv")
    sequential, clock, clocks = read_clocks(folder / "power" / "clocks.log")
    libraries = read_library_list(folder / "power" / "power.tcl")
    activity = read_activity(folder / "activity" / "activity.tcl")

    for name in sorted(sequential | clock):
        if name not in instances:
            raise Failure(f"clocks.log names {name}, which is not in the instance table")

    # ------------------------------------------------------------ classes
    kinds = {}
    registers = []
    for name, power in instances.items():
        kind = family(power["cell"], macro_mw)
        if kind is None:
            raise Failure(f"cell {power['cell']} of {name} fits no class")
        if kind == "register" and name not in sequential:
            raise Failure(f"{name} ({power['cell']}) is a register but not in a GROUP sequential line of clocks.log")
        if name in sequential and kind not in ("register", "view", "clock gate"):
            raise Failure(f"{name} ({power['cell']}) is in GROUP sequential but is no register")
        if kind == "register":
            registers.append(name)
        kinds[name] = kind
    if not registers:
        raise Failure("the instance table holds no register")

    # ------------------------------------------------------------ clock pins
    slews = (slew,) + tuple(value for value in SENSITIVITY_PS if value != slew)
    cells = sorted({instances[name]["cell"] for name in registers})
    models = {cell: clock_pin_model(cell, model, slews) for cell, model in read_cells(libraries, cells).items()}
    rates = [2.0 / item["period_s"] for item in clocks]

    estimates = {}
    totals = {value: 0.0 for value in slews}
    full_rate = set()
    idle = []
    for name in registers:
        model = models[instances[name]["cell"]]
        pins = {}
        for pin in [model["pin"]] + model["variables"]:
            key = f"{name}.{pin}"
            if key not in activity:
                raise Failure(f"activity.tcl has no activity for {key}")
            pins[pin] = activity[key]
        density = pins[model["pin"]][0]
        chances = state_chances([pins[pin][1] for pin in model["variables"]])
        for value in slews:
            energy = sum(chance * each for chance, each in zip(chances, model["energies"][value]))
            if value == slew:
                estimates[name] = energy * density
            totals[value] += energy * density
        if any(abs(density - rate) <= FULL_RATE * rate for rate in rates):
            full_rate.add(name)

    # Flip-flops whose only toggling pin is the clock pin: their internal
    # power in the table is that of the clock pin alone.
    pins_of = {}
    register_set = set(registers)
    for key, (density, _) in activity.items():
        instance, _, pin = key.rpartition(".")
        if instance in register_set:
            pins_of.setdefault(instance, {})[pin] = density
    for name in registers:
        model = models[instances[name]["cell"]]
        densities = pins_of.get(name, {})
        if densities.get(model["pin"], 0) > 0 and all(density == 0 for pin, density in densities.items()
                                                        if pin != model["pin"]):
            if instances[name]["internal"] > 0:
                idle.append(estimates[name] / instances[name]["internal"])

    over = sorted(((estimates[name] / instances[name]["internal"] if instances[name]["internal"] > 0 else math.inf,
                    name) for name in registers if estimates[name] > instances[name]["internal"]), reverse=True)
    too_high = [(ratio, name) for ratio, name in over
                if estimates[name] > instances[name]["internal"] * (1 + BOUND_MARGIN) + 1e-12]
    if too_high:
        listed = ", ".join(f"{name} ({ratio:.3f})" for ratio, name in too_high[:5])
        raise Failure(f"the clock pin estimate exceeds the internal power of {len(too_high)} flip-flops by more "
                      f"than {BOUND_MARGIN:.0%} at {slew:g} ps: {listed}")
    if not idle:
        raise Failure("no flip-flop toggles its clock pin alone, so the clock pin estimate cannot be compared "
                      "with the table")
    idle_mean = sum(idle) / len(idle)
    if abs(idle_mean - 1) > IDLE_BAND:
        raise Failure(f"on the {len(idle)} flip-flops whose clock pin alone toggles, the estimate is "
                      f"{idle_mean:.3f} times the table's internal power, outside 1 +- {IDLE_BAND}")

    # ------------------------------------------------------------ tables
    classes = {name: empty_row() for name in CLASSES}
    units = {}
    assumed = {}
    for name, power in instances.items():
        kind = kinds[name]
        unit = unit_of(name, name in clock)
        row = units.setdefault(unit, {"classes": {key: 0.0 for key in CLASSES}, "leakage": 0.0, "total": 0.0,
                                      "flops": 0, "full_rate_flops": 0, "cells": 0})
        row["cells"] += 1
        row["leakage"] += power["leakage"]
        row["total"] += power["total"]
        if kind == "register":
            estimate = estimates[name]
            add(classes["flop_clock_pins"], {"internal": estimate, "switching": 0.0, "leakage": 0.0, "total": estimate})
            add(classes["flop_other"], {"internal": power["internal"] - estimate, "switching": power["switching"],
                                      "leakage": power["leakage"], "total": power["total"] - estimate})
            row["classes"]["flop_clock_pins"] += estimate
            row["classes"]["flop_other"] += power["total"] - estimate
            row["flops"] += 1
            row["full_rate_flops"] += name in full_rate
            continue
        if kind == "view":
            target = "sram_views"
            if power["cell"] not in macro_mw:
                raise Failure(f"the limits give no assumed power (macro_mw) for {power['cell']} of {name}")
            share = macro_mw[power["cell"]]
            assumed.setdefault(power["cell"], [0, share])[0] += 1
            row["classes"]["assumed_sram"] += share / 1000
            row["total"] += share / 1000
        elif kind == "clock gate":
            target = "clock_gates"
        elif kind == "physical":
            target = "physical"
        elif name in clock:
            target = "clock_tree"
        else:
            target = "combinational"
        add(classes[target], power)
        row["classes"][target] += power["total"]
    assumed_mw = sum(count * share for count, share in assumed.values())
    classes["assumed_sram"] = {"cells": sum(count for count, _ in assumed.values()), "internal": 0.0, "switching": 0.0,
                        "leakage": 0.0, "total": assumed_mw / 1000}
    if not assumed:
        raise Failure("the instance table holds no SRAM view")

    # ------------------------------------------------------------ reconciliation
    def milliwatts(selection, key="total"):
        return sum(power[key] for name, power in instances.items() if selection(name)) * 1000

    table_mw = milliwatts(lambda name: True)
    views_mw = milliwatts(lambda name: kinds[name] == "view")
    clock_mw = milliwatts(lambda name: name in clock and kinds[name] != "view")
    sequential_mw = milliwatts(lambda name: name in sequential and name not in clock and kinds[name] != "view")
    combinational_mw = milliwatts(lambda name: name not in sequential and name not in clock
                                  and kinds[name] != "view")
    checks = [
        ("instance table + assumed SRAM power = power_mw", table_mw + assumed_mw, figures["power_mw"]),
        ("SRAM views + assumed SRAM power = macro_power_mw", views_mw + assumed_mw, figures["macro_power_mw"]),
        ("internal power of the table = internal_power_mw", milliwatts(lambda name: True, "internal"),
         figures["internal_power_mw"]),
        ("switching power of the table = switching_power_mw", milliwatts(lambda name: True, "switching"),
         figures["switching_power_mw"]),
        ("leakage of the table = leakage_power_mw", milliwatts(lambda name: True, "leakage"),
         figures["leakage_power_mw"]),
        ("GROUP clock instances = clock_power_mw", clock_mw, figures["clock_power_mw"]),
        ("other GROUP sequential instances = sequential_power_mw", sequential_mw, figures["sequential_power_mw"]),
        ("all other cells = combinational_power_mw", combinational_mw, figures["combinational_power_mw"]),
        ("clock + sequential + combinational + macro + pad = power_mw",
         sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                        "macro_power_mw", "pad_power_mw")), figures["power_mw"]),
    ]
    tolerance_mw = TOLERANCE * figures["power_mw"]
    reconciliation = []
    for text, found, stated in checks:
        reconciliation.append({"check": text, "found_mw": found, "report_mw": stated,
                               "difference_mw": found - stated, "pass": abs(found - stated) <= tolerance_mw})

    views = classes["sram_views"]
    cells_part = figures["power_mw"] - views["total"] * 1000 - assumed_mw
    attributed = sum(row["classes"]["combinational"] for unit, row in units.items() if not unit.startswith("top: "))
    return {
        "folder": str(folder),
        "name": report["name"],
        "run": report["run"],
        "mode": report["mode"],
        "corner": report["corner"],
        "power_check": report["status"],
        "limits": str(limits_path.resolve().relative_to(ROOT) if limits_path.resolve().is_relative_to(ROOT)
                      else limits_path),
        "figures_mw": figures,
        "instances": len(instances),
        "assumed_sram": {cell: {"count": count, "mw_each": share} for cell, (count, share) in sorted(assumed.items())},
        "assumed_sram_mw": assumed_mw,
        "reconciliation": reconciliation,
        "tolerance_mw": tolerance_mw,
        "classes": [{"class": name, "label": CLASSES[name], "cells": row["cells"],
                     "internal_mw": row["internal"] * 1000,
                     "switching_mw": row["switching"] * 1000, "leakage_mw": row["leakage"] * 1000,
                     "total_mw": row["total"] * 1000, "share_pct": 100 * row["total"] * 1000 / figures["power_mw"]}
                    for name, row in classes.items()],
        "cells_part_mw": cells_part,
        "views_mw": {"internal": views["internal"] * 1000, "switching": views["switching"] * 1000,
                     "leakage": views["leakage"] * 1000, "total": views["total"] * 1000},
        "units": [{"unit": unit, "cells": row["cells"], "flops": row["flops"],
                   "full_rate_flops": row["full_rate_flops"],
                   **{f"{key}_mw": value * 1000 for key, value in row["classes"].items()},
                   "leakage_mw": row["leakage"] * 1000, "total_mw": row["total"] * 1000}
                  for unit, row in sorted(units.items(), key=lambda item: (item[0].startswith("top: "), item[0]))],
        "combinational_attributed_mw": attributed * 1000,
        "combinational_mw": classes["combinational"]["total"] * 1000,
        "clock_pin_estimate": {
            "slew_ps": slew,
            "total_mw": totals[slew] * 1000,
            "sensitivity_mw": {f"{value:g}": totals[value] * 1000 for value in slews if value != slew},
            "flops": len(registers),
            "full_rate_flops": len(full_rate),
            "cells": {cell: {"clock_pin": model["pin"], "when_pins": model["variables"], "library": model["library"]}
                      for cell, model in sorted(models.items())},
            "above_internal": len(over),
            "worst_ratio": over[0][0] if over else max(estimates[name] / instances[name]["internal"]
                                                       for name in registers if instances[name]["internal"] > 0),
            "idle_flops": len(idle),
            "idle_ratio": {"min": min(idle), "mean": idle_mean, "max": max(idle)},
            "bound_margin": BOUND_MARGIN,
        },
    }


# ---------------------------------------------------------------- text
def rule(title):
    return f"# {'=' * 8} {title} " + "=" * max(0, 90 - len(title))


def render(result):
    lines = [
        f"Power split of {result['name']} ({result['folder']})",
        f"run {result['run']}, mode {result['mode']}, corner {result['corner']}, "
        f"sign-off power check {result['power_check']}, {result['instances']} leaf instances",
        "",
        rule("reconciliation"),
    ]
    assumed = " + ".join(f"{item['count']} x {item['mw_each']:g} ({cell})"
                         for cell, item in result["assumed_sram"].items())
    lines.append(f"assumed SRAM power from {result['limits']}: {assumed} = {result['assumed_sram_mw']:.4f} mW")
    lines.append(f"{'check':<62} {'found':>10} {'report':>10} {'diff':>10}")
    for item in result["reconciliation"]:
        lines.append(f"{item['check']:<62} {item['found_mw']:>10.4f} {item['report_mw']:>10.4f} "
                     f"{item['difference_mw']:>+9.6f}  {'pass' if item['pass'] else 'FAIL'}")
    lines.append(f"All figures in mW. A check passes within {TOLERANCE * 1e6:g} ppm of power_mw "
                 f"({result['tolerance_mw'] * 1e6:.1f} nW).")
    lines += ["", rule("by class")]
    lines.append(f"{'class':<34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} "
                 f"{'share':>7}")
    for row in result["classes"]:
        lines.append(f"{row['label']:<34} {row['cells']:>7} {row['internal_mw']:>9.3f} {row['switching_mw']:>9.3f} "
                     f"{row['leakage_mw']:>9.3f} {row['total_mw']:>9.3f} {row['share_pct']:>6.1f}%")
    total = {key: sum(row[key] for row in result["classes"]) for key in
             ("internal_mw", "switching_mw", "leakage_mw", "total_mw")}
    lines.append(f"{'total':<34} {'':>7} {total['internal_mw']:>9.3f} {total['switching_mw']:>9.3f} "
                 f"{total['leakage_mw']:>9.3f} {total['total_mw']:>9.3f} "
                 f"{100 * total['total_mw'] / result['figures_mw']['power_mw']:>6.1f}%")
    views = result["views_mw"]
    estimate = result["clock_pin_estimate"]
    lines += [
        "",
        "Leakage is a column: the total of every row holds its own leakage. The clock tree row holds",
        "the switching power of the clock nets, so the wires and every clock pin's input capacitance.",
        "The flip-flop clock pin row has no switching or leakage part, which stays with the other",
        "flip-flop power. The SRAM views hold their internal power, their leakage and the switching",
        f"power of the nets that they drive ({views['internal']:.3f}, {views['leakage']:.3f} and "
        f"{views['switching']:.3f} mW).",
        "",
        f"the cells' part = power_mw - SRAM views - assumed SRAM power = {result['figures_mw']['power_mw']:.3f} - "
        f"{views['total']:.3f} - {result['assumed_sram_mw']:.3f} = {result['cells_part_mw']:.3f} mW",
        "",
        rule("flip-flop clock pins"),
        f"The clock pin row is an estimate, {estimate['total_mw']:.3f} mW over {estimate['flops']} flip-flops "
        f"({estimate['full_rate_flops']} clocked on every edge).",
        "For each flip-flop it is the clock pin's toggle density in activity.tcl times the Liberty",
        "internal energy of its cell's clock pin: the mean of the rise and fall tables of every",
        "internal_power group of that pin (both supply pins), each weighted by the chance of its when",
        "condition from the duties of the named pins in activity.tcl, as the timer weights them.",
        f"The tables are read at a clock slew of {estimate['slew_ps']:g} ps at every register "
        "(" + ", ".join(f"{value} ps gives {mw:.3f} mW" for value, mw in estimate["sensitivity_mw"].items()) + ").",
        f"In {estimate['idle_flops']} flip-flops the clock pin alone toggles, so their internal power in the table "
        "is the clock pin's.",
        f"There the estimate is {estimate['idle_ratio']['min']:.3f} to {estimate['idle_ratio']['max']:.3f} times "
        f"the table (mean {estimate['idle_ratio']['mean']:.4f}, allowed 1 +- {IDLE_BAND}).",
        f"The estimate exceeds the internal power of {estimate['above_internal']} flip-flops, at most by a factor "
        f"of {estimate['worst_ratio']:.4f}",
        f"(the check allows {estimate['bound_margin']:.0%}, the spread of the real slews about the stated one).",
        "Liberty: " + ", ".join(sorted({pathlib.Path(item["library"]).name
                                        for item in estimate["cells"].values()})),
        "",
        rule("by unit"),
    ]
    columns = (("flops", "flops"), ("flop_clock_pins", "clk pins"), ("flop_other", "other ff"),
               ("clock_gates", "gates"), ("clock_tree", "tree"), ("combinational", "comb"), ("physical", "fill"),
               ("sram_views", "views"), ("assumed_sram", "assumed"))
    lines.append(f"{'unit':<32} {'cells':>6} {'flops':>6} {'full':>6} "
                 + " ".join(f"{label:>8}" for _, label in columns[1:]) + f" {'leakage':>8} {'total':>8}")
    for row in result["units"]:
        lines.append(f"{row['unit']:<32} {row['cells']:>6} {row['flops']:>6} {row['full_rate_flops']:>6} "
                     + " ".join(f"{row[key + '_mw']:>8.3f}" for key, _ in columns[1:])
                     + f" {row['leakage_mw']:>8.3f} {row['total_mw']:>8.3f}")
    lines.append(f"{'total':<32} {sum(row['cells'] for row in result['units']):>6} "
                 f"{sum(row['flops'] for row in result['units']):>6} "
                 f"{sum(row['full_rate_flops'] for row in result['units']):>6} "
                 + " ".join(f"{sum(row[key + '_mw'] for row in result['units']):>8.3f}" for key, _ in columns[1:])
                 + f" {sum(row['leakage_mw'] for row in result['units']):>8.3f}"
                 f" {sum(row['total_mw'] for row in result['units']):>8.3f}")
    combinational = result["combinational_mw"]
    share = 100 * result["combinational_attributed_mw"] / combinational if combinational else 0.0
    lines += [
        "",
        "A unit is the first component of an instance name. Full is the count of flip-flops clocked on",
        "every edge of their clock. The assumed SRAM power goes to the unit of its view. Cells that",
        "synthesis or the flow named at the top level have rows of their own.",
        f"Of the combinational cells' {combinational:.3f} mW, {result['combinational_attributed_mw']:.3f} mW "
        f"({share:.1f}%) carry a unit name. The rest lost it",
        "in the flat netlist (logic without a unit name) or was added by the flow (repair and hold cells).",
    ]
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------- comparison
def compare(base, new, labels):
    def rows(result, table, key):
        return {row[key]: row["total_mw"] for row in result[table]}

    if not labels:
        common = len(os.path.commonprefix([base["name"], new["name"]]))
        labels = [base["name"][common:], new["name"][common:]]
        if not all(labels):
            labels = ["first", "second"]
    difference = {"labels": labels}
    lines = [
        rule(f"{new['name']} ({labels[1]}) against {base['name']} ({labels[0]})"),
        f"{'mW':<34} {labels[0][:12]:>12} {labels[1][:12]:>12} {'change':>9} {'change':>8}",
    ]

    def line(label, first, second):
        first = first or 0.0
        second = second or 0.0
        change = second - first
        percent = f"{100 * change / first:>+7.1f}%" if first else f"{'':>8}"
        lines.append(f"{label[:34]:<34} {first:>12.3f} {second:>12.3f} {change:>+9.3f} {percent}")
        return {"base_mw": first, "new_mw": second, "change_mw": change}

    base_classes = rows(base, "classes", "class")
    new_classes = rows(new, "classes", "class")
    difference["classes"] = {name: line(label, base_classes.get(name), new_classes.get(name))
                             for name, label in CLASSES.items()}
    difference["power_mw"] = line("power_mw", base["figures_mw"]["power_mw"], new["figures_mw"]["power_mw"])
    difference["cells_part_mw"] = line("the cells' part", base["cells_part_mw"], new["cells_part_mw"])
    lines += ["", f"{'by unit':<34}"]
    base_units = rows(base, "units", "unit")
    new_units = rows(new, "units", "unit")
    order = [row["unit"] for row in base["units"]] + [row["unit"] for row in new["units"]
                                                      if row["unit"] not in base_units]
    difference["units"] = {unit: line(unit, base_units.get(unit), new_units.get(unit)) for unit in order}
    return "\n".join(lines) + "\n", difference


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="sign-off folder, e.g. build/signoff/mantella_fmu_compact")
    parser.add_argument("--compare", type=pathlib.Path, metavar="FOLDER",
                        help="a second sign-off folder, printed beside the first with the change")
    parser.add_argument("--limits", type=pathlib.Path, help="limits of FOLDER (default: signoff/NAME.limits.toml)")
    parser.add_argument("--compare-limits", type=pathlib.Path, help="limits of the --compare folder")
    parser.add_argument("--labels", nargs=2, metavar=("FIRST", "SECOND"),
                        help="column heads of a comparison, e.g. 3.0 3.1 (default: the names' differing ends)")
    parser.add_argument("--clock-slew-ps", type=float, default=CLOCK_SLEW_PS,
                        help="slew at which the clock pin energy tables are read")
    parser.add_argument("--text", type=pathlib.Path, help="write the printed table here too")
    parser.add_argument("--json", type=pathlib.Path, help="write the split here as JSON")
    parser.add_argument("--views-internal-mw", type=float,
                        help="internal power that every folder's SRAM views must have, e.g. 25.859 of 3.0")
    arguments = parser.parse_args()

    try:
        results = [split(arguments.folder, arguments.limits, arguments.clock_slew_ps)]
        if arguments.compare:
            results.append(split(arguments.compare, arguments.compare_limits, arguments.clock_slew_ps))
    except Failure as error:
        print(f"FAIL  {error}")
        return 1

    text = "\n".join(render(result) for result in results)
    data = results[0]
    if len(results) == 2:
        comparison, difference = compare(*results, arguments.labels)
        text += "\n" + comparison
        data = {"base": results[0], "new": results[1], "difference": difference}

    failed = [item for result in results for item in result["reconciliation"] if not item["pass"]]
    if failed:
        text += "\n" + "\n".join(f"FAIL  {item['check']}: {item['found_mw']:.4f} mW against "
                                 f"{item['report_mw']:.4f} mW in report.json" for item in failed) + "\n"

    # The views charge every clock edge alike, so their internal power is a
    # constant of the clock and the run, whatever the cells do.
    if arguments.views_internal_mw is not None:
        for result in results:
            found = result["views_mw"]["internal"]
            held = abs(found - arguments.views_internal_mw) <= 0.001 * arguments.views_internal_mw
            text += (f"{'PASS' if held else 'FAIL'}  SRAM views' internal power {found:.3f} mW against "
                     f"{arguments.views_internal_mw:.3f} mW (0.1%) in {result['folder']}\n")
            if not held:
                failed.append(result)
    print(text, end="")
    if failed:
        print("nothing written")
        return 1

    if arguments.text:
        arguments.text.parent.mkdir(parents=True, exist_ok=True)
        arguments.text.write_text(text)
    if arguments.json:
        arguments.json.parent.mkdir(parents=True, exist_ok=True)
        arguments.json.write_text(json.dumps(data, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
