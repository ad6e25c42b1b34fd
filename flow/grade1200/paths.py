#!/usr/bin/env python3
# ============================================================================
# paths.py
# Failing ends and worst paths of the grade trials
# ============================================================================

import argparse
import json
import os
import re
import sys
import tomllib

STAGES = ("place", "global")
NEAR = 50.0
REPEATERS = re.compile(r"^(BUF|INV|HB|CKINV)")


def fail(path, number, line, why):
    sys.exit(f"{path}:{number}: {why}: {line.strip()!r}")


def read_lines(path):
    with open(path) as report:
        lines = report.read().splitlines()
    if not any(line.strip() for line in lines):
        sys.exit(f"{path}: empty report")
    return lines


# ---------------------------------------------------------------- failing ends
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
END_ROW = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d) \((VIOLATED|MET)\)$")
END_HEADERS = {"Required Actual", "Endpoint Delay Delay Slack"}


def read_ends(path):
    """Setup ends under NEAR ps of slack in a report in end format, by path group."""
    groups = {}
    group = None
    empty = False
    for number, line in enumerate(read_lines(path), 1):
        text = " ".join(line.split())
        if not text or text in END_HEADERS or set(text) == {"-"}:
            continue
        if text == "No paths found.":
            empty = True
            continue
        match = GROUP.match(text)
        if match:
            if match.group(1) != "max_delay/setup":
                fail(path, number, line, "not a setup group")
            group = match.group(2)
            groups.setdefault(group, [])
            continue
        match = END_ROW.match(text)
        if not match or group is None:
            fail(path, number, line, "not an end row")
        slack = float(match.group(5))
        if slack > NEAR or (slack < 0) != (match.group(6) == "VIOLATED"):
            fail(path, number, line, "slack and verdict disagree")
        groups[group].append((match.group(1), slack))
    if empty and groups:
        sys.exit(f"{path}: both paths and 'No paths found.'")
    return groups


def read_figure(path, label):
    """The value of a one-line report such as 'worst slack max -17.4'."""
    lines = [line for line in read_lines(path) if line.strip()]
    match = re.fullmatch(re.escape(label) + r" (-?\d+(\.\d+)?)", lines[-1].strip()) if len(lines) == 1 else None
    if not match:
        sys.exit(f"{path}: expected one line '{label} VALUE'")
    return float(match.group(1))


# ---------------------------------------------------------------- power
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+" + r"\s+".join([r"(-?\d\.\d+e[-+]\d+)"] * 4))


def read_power(path):
    """Internal, switching, leakage and total power of each group, in mW."""
    groups = {}
    for line in read_lines(path):
        match = POWER_ROW.match(line.strip())
        if match:
            groups[match.group(1)] = [float(value) * 1e3 for value in match.group(2, 3, 4, 5)]
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Total"} - set(groups)
    if missing:
        sys.exit(f"{path}: no row for {', '.join(sorted(missing))}")
    return groups


# ---------------------------------------------------------------- full paths
PIN_ROW = re.compile(r"^(?:(\d+) )?(?:(-?\d+\.\d) )?(-?\d+\.\d) ([\^v]) (\S+) \(([^)]*)\)$")
VALUE_ROW = re.compile(r"^(-?\d+\.\d)\s+(-?\d+\.\d) (.+)$")
TOTAL_ROW = re.compile(r"^(-?\d+\.\d) (data arrival time|data required time)$")
SLACK_ROW = re.compile(r"^(-?\d+\.\d) slack \((MET|VIOLATED)\)$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
KIND = re.compile(r"^\((.*)\)$")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def unit(name):
    return name.split(".", 1)[0] if name else "-"


class Path:
    def __init__(self, label):
        self.label = label
        self.start = self.end = self.start_kind = self.end_kind = self.group = None
        self.rows = []
        self.slack = None


def read_paths(path):
    """Every path of a class report, with the class that asked for it."""
    paths = []
    label = None
    current = None
    wrapped = None
    for number, line in enumerate(read_lines(path), 1):
        text = " ".join(line.split())
        if text.startswith("class "):
            label = text[6:]
            current = None
            continue
        if label is None:
            fail(path, number, line, "text before the first class")

        # A long name pushes the kind of its point onto the next line.
        if wrapped:
            match = KIND.match(text)
            if not match:
                fail(path, number, line, "no kind after a wrapped point")
            setattr(current, wrapped, match.group(1))
            wrapped = None
            continue
        match = POINT.match(text)
        if match and match.group(1) == "Startpoint":
            current = Path(label)
            paths.append(current)
            current.start, current.start_kind = match.group(2), match.group(3)
            wrapped = "start_kind" if match.group(3) is None else None
            continue
        if match:
            current.end, current.end_kind = match.group(2), match.group(3)
            wrapped = "end_kind" if match.group(3) is None else None
            continue
        if current is None or current.slack is not None:
            continue
        if text.startswith("Path Group: "):
            current.group = text[12:]
            continue
        if text.startswith("Path Type: "):
            continue
        match = SLACK_ROW.match(text)
        if match:
            current.slack = float(match.group(1))
            continue
        current.rows.append((number, line, text))
    for entry in paths:
        if entry.slack is None or entry.end is None:
            sys.exit(f"{path}: path from {entry.start} has no end or slack")
        measure(path, entry)
    return paths


def measure(path, entry):
    """Splits one path into launch, cells and wires, and reads its clocks."""
    phase = "launch"
    launch_pin = previous = None
    clock_time = None
    capture_time = None
    entry.launch_clock = entry.capture_clock = entry.capture_edge = None
    entry.launch_delay = entry.cell_delay = entry.wire_delay = 0.0
    entry.levels = entry.repeaters = entry.fanout = entry.slvt = 0
    entry.setup = entry.uncertainty = entry.external = 0.0
    for number, line, text in entry.rows:
        if text == "Fanout Delay Time Description" or set(text) == {"-"} or not text:
            continue
        match = TOTAL_ROW.match(text)
        if match:
            if match.group(2) == "data arrival time" and phase == "launch":
                entry.arrival = float(match.group(1))
                phase = "capture"
            elif match.group(2) == "data required time" and phase == "capture":
                entry.required = float(match.group(1))
                phase = "done"
            continue
        if phase == "done":
            continue
        match = PIN_ROW.match(text)
        if match:
            delay, time, pin, cell = float(match.group(2) or 0), float(match.group(3)), match.group(5), match.group(6)
            if phase == "capture":
                if not entry.uncertainty:
                    capture_time = time
                continue
            if launch_pin is None:
                if pin == entry.start or instance(pin) == entry.start:
                    launch_pin = previous = pin
                    if instance(pin):
                        entry.launch_clock = time
                else:
                    clock_time = time
                continue
            entry.fanout = max(entry.fanout, int(match.group(1) or 0))
            if instance(pin) is not None and instance(pin) == instance(previous):
                if instance(pin) == entry.start and not entry.launch_delay:
                    entry.launch_delay = delay
                else:
                    entry.cell_delay += delay
                    entry.levels += 1
                    entry.repeaters += bool(REPEATERS.match(cell))
                    entry.slvt += cell.endswith("_SL")
            else:
                entry.wire_delay += delay
            previous = pin
            continue
        match = VALUE_ROW.match(text)
        if not match:
            fail(path, number, line, "not a path row")
        delay, time, what = float(match.group(1)), float(match.group(2)), re.sub(r"^[\^v] ", "", match.group(3))
        if (what.startswith("clock ") and what.endswith("edge)")) or what == "max_delay":
            if phase == "capture":
                entry.capture_edge = time
        elif what == "clock uncertainty":
            entry.uncertainty = -delay
        elif what in ("library setup time", "library recovery time"):
            entry.setup = -delay
        elif what == "input external delay":
            entry.external = delay
            entry.launch_clock = clock_time if clock_time is not None else time - delay
        elif what == "output external delay":
            entry.external = -delay
        elif what.startswith("clock network delay"):
            if phase == "capture" and not entry.uncertainty:
                capture_time = time
        elif what in ("clock reconvergence pessimism", "clock source latency"):
            pass
        else:
            fail(path, number, line, "unknown path row")
    if launch_pin is None or phase != "done":
        sys.exit(f"{path}: path from {entry.start} to {entry.end} was not read through")
    if capture_time is not None and entry.capture_edge is not None:
        entry.capture_clock = capture_time - entry.capture_edge


def path_kind(entry):
    end_instance = instance(entry.end) or entry.end
    if entry.group == "asynchronous":
        return "recovery"
    if entry.group == "path delay":
        return "crossing"
    if "input port" in entry.start_kind:
        return "input"
    if "output port" in entry.end_kind:
        return "output"
    if entry.start.endswith(".u_macro"):
        return "SRAM read"
    if end_instance.endswith(".u_macro"):
        return "SRAM input"
    if "gating" in entry.end_kind:
        return "clock gate"
    return "register"


# ---------------------------------------------------------------- trial figures
def stage_figures(build, stage):
    """Cells, utilization, WNS, TNS and failing ends of one trial stage."""
    reports = os.path.join(build, "reports", stage)
    log = os.path.join(build, "place", "place.log") if stage == "place" else \
        os.path.join(build, "global", "global_route.log")
    cells = os.path.join(build, stage, "cell_report.txt")
    figures = {}
    areas = [line for line in read_lines(log) if line.startswith("Design area ")]
    match = re.fullmatch(r"Design area (\d+) um\^2 (\d+)% utilization\.", areas[-1]) if areas else None
    if not match:
        sys.exit(f"{log}: no design area line")
    figures["area"] = int(match.group(1))
    figures["utilization"] = int(match.group(2))
    counts = [line.split() for line in read_lines(cells) if line.startswith("standard cells") or
              line.split()[0] in ("physical", "SLVT")]
    counted = {words[0]: words for words in counts}
    if set(counted) != {"standard", "physical", "SLVT"}:
        sys.exit(f"{cells}: no cell, physical or SLVT line")
    figures["cells"] = int(counted["standard"][2]) - int(counted["physical"][1])
    figures["slvt"] = float(counted["SLVT"][2])
    name = "func_slow"
    figures["wns"] = read_figure(os.path.join(reports, f"{name}_wns.rpt"), "worst slack max")
    figures["tns"] = read_figure(os.path.join(reports, f"{name}_tns.rpt"), "tns max")
    groups = read_ends(os.path.join(reports, f"{name}_ends.rpt"))
    ends = {}
    for group, rows in groups.items():
        for end, slack in rows:
            ends[end] = min(slack, ends.get(end, slack))
    figures["failing"] = sum(slack < 0 for slack in ends.values())
    figures["near"] = {limit: sum(slack < limit for slack in ends.values()) for limit in (10, 25, NEAR)}
    figures["groups"] = {group: sum(slack < 0 for end, slack in rows) for group, rows in groups.items()}
    figures["groups"] = {group: count for group, count in figures["groups"].items() if count}
    figures["sum"] = sum(slack for slack in ends.values() if slack < 0)
    return figures


def print_power(build):
    report = os.path.join(build, "reports", "global", "func_typical_power.rpt")
    groups = read_power(report)
    cells = [sum(values) for values in zip(*(groups[name] for name in ("Sequential", "Combinational", "Clock")))]
    print(f"{build:32s} global  power at TT, inputs at 0.1: cells {cells[0] + cells[1]:6.2f} mW dynamic "
          f"{cells[2]:6.3f} mW leakage, macros {groups['Macro'][0] + groups['Macro'][1]:6.2f} mW dynamic "
          f"{groups['Macro'][2]:6.3f} mW leakage, total {groups['Total'][3]:6.2f} mW")


def print_stage(build, stage, figures):
    groups = ", ".join(f"{group} {count}" for group, count in sorted(figures["groups"].items())) or "none"
    print(f"{build:32s} {stage:7s} cells {figures['cells']:6d}  utilization {figures['utilization']:3d}%  "
          f"SLVT {figures['slvt']:5.1f}%  WNS {figures['wns']:7.1f} ps  TNS {figures['tns']:9.1f} ps  "
          f"failing ends {figures['failing']:5d} ({groups})  under 10/25/50 ps "
          + "/".join(str(count) for count in figures["near"].values()))
    if abs(figures["sum"] - figures["tns"]) > 0.05 * figures["failing"] + 0.1:
        print(f"{'':32s} {stage:7s} note: the failing ends add up to {figures['sum']:.1f} ps")


def print_paths(build, stage):
    report = os.path.join(build, "reports", stage, "func_slow_classes.rpt")
    seen = set()
    print(f"{'class':26s} {'kind':10s} {'slack':>6s} {'clock':>9s} {'launch':>6s} {'cells':>5s} {'wires':>5s} "
          f"{'lvl':>3s} {'rep':>3s} {'slv':>3s} {'fo':>3s} {'setup':>5s} {'units':24s} start -> end")
    for entry in read_paths(report):
        key = (entry.label, entry.start, entry.end)
        if key in seen:
            continue
        seen.add(key)
        clocks = "-" if entry.launch_clock is None else f"{entry.launch_clock:.0f}"
        clocks += "/" + ("-" if entry.capture_clock is None else f"{entry.capture_clock:.0f}")
        units = unit(entry.start) + ">" + unit(instance(entry.end) or entry.end)
        print(f"{entry.label:26s} {path_kind(entry):10s} {entry.slack:6.1f} {clocks:>9s} {entry.launch_delay:6.1f} "
              f"{entry.cell_delay:5.0f} {entry.wire_delay:5.0f} {entry.levels:3d} {entry.repeaters:3d} {entry.slvt:3d} "
              f"{entry.fanout:3d} {entry.setup:5.1f} {units:24s} {entry.start} -> {entry.end}")


# ---------------------------------------------------------------- power and drop estimate
def macro_counts(def_path):
    counts = {}
    for line in read_lines(def_path):
        match = re.match(r"^\s*- \S+ (fakeram\w+) ", line)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        sys.exit(f"{def_path}: no SRAM macro")
    return counts


def sram_power(limits_path, counts):
    with open(limits_path, "rb") as limits:
        macro_mw = tomllib.load(limits)["power"]["macro_mw"]
    return sum(macro_mw[name] * count for name, count in counts.items())


def print_estimate(arguments):
    """Scales the released sign-off's workload power and drop to the grade."""
    grade, base = (read_power(os.path.join(build, "reports", "global", "func_typical_power.rpt"))
                   for build in arguments.trial)
    with open(arguments.signoff) as report:
        figures = json.load(report)["figures"]
    counts = macro_counts(arguments.grade_def)
    added = sram_power(arguments.base_limits, counts), sram_power(arguments.grade_limits, counts)

    # The released figures are split as the trials' reports split theirs:
    # the SRAMs' own leakage is that of their Liberty, the rest is the cells'.
    def dynamic(groups, names):
        return sum(groups[name][0] + groups[name][1] for name in names)

    def leakage(groups, names):
        return sum(groups[name][2] for name in names)

    cells = ("Sequential", "Combinational", "Clock")
    released_leakage = figures["leakage_power_mw"]
    sram_leakage = leakage(base, ["Macro"])
    released = {
        "cells, dynamic": figures["power_mw"] - figures["macro_power_mw"] - (released_leakage - sram_leakage),
        "cells, leakage": released_leakage - sram_leakage,
        "SRAMs, Liberty dynamic": figures["macro_power_mw"] - added[0] - sram_leakage,
        "SRAMs, Liberty leakage": sram_leakage,
        "SRAMs, added for IR": added[0],
    }
    ratios = {
        "cells, dynamic": dynamic(grade, cells) / dynamic(base, cells),
        "cells, leakage": leakage(grade, cells) / leakage(base, cells),
        "SRAMs, Liberty dynamic": dynamic(grade, ["Macro"]) / dynamic(base, ["Macro"]),
        "SRAMs, Liberty leakage": leakage(grade, ["Macro"]) / leakage(base, ["Macro"]),
        "SRAMs, added for IR": added[1] / added[0],
    }
    print(f"{'part':24s} {'released mW':>11s} {'ratio':>7s} {'grade mW':>9s}")
    total = 0.0
    for part, value in released.items():
        total += value * ratios[part]
        print(f"{part:24s} {value:11.2f} {ratios[part]:7.3f} {value * ratios[part]:9.2f}")
    print(f"{'total':24s} {figures['power_mw']:11.2f} {total / figures['power_mw']:7.3f} {total:9.2f}")
    drop = figures["ir_drop_pct"] * total / figures["power_mw"]
    print(f"static drop, scaled with the total: {figures['ir_drop_pct']:.3f}% released, {drop:.2f}% grade")


# ---------------------------------------------------------------- commands
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    summary = commands.add_parser("summary", help="figures and worst paths of one trial")
    summary.add_argument("--build", required=True)
    compare = commands.add_parser("compare", help="figures of several trials, stage by stage")
    compare.add_argument("--trial", action="append", required=True)
    classes = commands.add_parser("classes", help="ends under 50 ps and worst paths by class of one stage")
    classes.add_argument("--build", required=True)
    classes.add_argument("--stage", required=True)
    estimate = commands.add_parser("estimate", help="workload power and static drop of the grade, scaled")
    estimate.add_argument("--trial", action="append", required=True, help="the grade's trial, then the released period's")
    estimate.add_argument("--signoff", required=True, help="report.json of the released sign-off run")
    estimate.add_argument("--grade-def", required=True, help="a layout of the grade, for its SRAMs")
    estimate.add_argument("--base-limits", required=True)
    estimate.add_argument("--grade-limits", required=True)
    arguments = parser.parse_args()

    if arguments.command == "estimate":
        if len(arguments.trial) != 2:
            sys.exit("give the grade's trial and then the released period's")
        print_estimate(arguments)
    elif arguments.command == "classes":
        reports = os.path.join(arguments.build, "reports", arguments.stage)
        groups = read_ends(os.path.join(reports, "func_slow_ends.rpt"))
        ends = {}
        for group, rows in groups.items():
            for end, slack in rows:
                ends[end] = min(slack, ends.get(end, slack))
        wns = read_figure(os.path.join(reports, "func_slow_wns.rpt"), "worst slack max")
        print(f"{arguments.build} {arguments.stage}: WNS {wns:.1f} ps, failing ends {sum(s < 0 for s in ends.values())}, "
              "under 10/25/50 ps " + "/".join(str(sum(s < limit for s in ends.values())) for limit in (10, 25, NEAR)))
        print_paths(arguments.build, arguments.stage)
    elif arguments.command == "summary":
        for stage in STAGES:
            print_stage(arguments.build, stage, stage_figures(arguments.build, stage))
        print_power(arguments.build)
        for stage in STAGES:
            print(f"\nworst paths by class, {stage}, func SS")
            print_paths(arguments.build, stage)
    else:
        for stage in STAGES:
            for build in arguments.trial:
                print_stage(build, stage, stage_figures(build, stage))
        for build in arguments.trial:
            print_power(build)


if __name__ == "__main__":
    main()
