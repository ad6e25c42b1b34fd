#!/usr/bin/env python3
# ============================================================================
# decap_values.py
# Supply capacitance and leakage of the decap cells
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

PDK = "/opt/pdk/asap7"
LEF = "/opt/orfs/flow/platforms/asap7/lef"
ROW_HEIGHT = 0.27
FREQUENCY = 1.0e9
TIMEOUT = 120

FLAVOURS = {"L": "_ASAP7_75t_L", "R": "_ASAP7_75t_R", "SL": "_ASAP7_75t_SL"}
CORNERS = {"TT": (0.70, 25.0), "SS": (0.63, 100.0), "FF": (0.77, 0.0)}
DECAPS = ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")

# A decap's supply current is resolved only to about 10 pA, below its gate
# current sum. A difference above this floor means a wrong operating point.
SUPPLY_FLOOR = 5e-11

# Transient ramp for the cross-check
RAMP_STEP = 0.02
RAMP_TIME = 200e-12
RAMP_TOLERANCE = 0.05


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- Kit views
def read_widths(lef_path):
    widths = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                widths[name] = float(words[1])
    return widths


def cell_netlist(sp_path, cell):
    """Subcircuit of the cell and its parasitic blocks, renamed for OSDI."""
    lines = []
    devices = []
    keep = False
    with open(sp_path) as netlist:
        for line in netlist:
            words = line.split()
            if words and words[0].lower() == ".subckt":
                keep = words[1] == cell or words[1].startswith("PM_" + cell + "%")
            if not keep:
                continue

            # Layout coordinates and geometry are comments to the simulator
            line = re.sub(r"\s\$\S+", "", line.rstrip())
            if line.strip() == "+":
                continue

            # The OSDI model takes N instances and has no W parameter
            if re.match(r"M\w*\s", line):
                line = "N" + re.sub(r"\sW=\S+", "", line)
                devices.append(line.split()[:6])
            lines.append(line)
            if words and words[0].lower() == ".ends":
                keep = False
    if not devices:
        raise CheckError(f"no transistors found for {cell} in {sp_path}")
    return "\n".join(lines) + "\n", devices


# ---------------------------------------------------------------- Decks
def deck_header(title, models, subcircuit, temperature):
    # Sparse fails the operating point of some decaps, so KLU is used
    return (f"* {title}\n"
            f".include {models}\n"
            f".include {subcircuit}\n"
            f".temp {temperature}\n"
            ".option klu\n")


def decap_nodesets(devices, voltage):
    """Intended state of a decap: NMOS gates high, PMOS gates low."""
    settings = []
    for name, drain, gate, source, _, model in devices:
        high = model.startswith("nmos")
        for node, value in ((drain, 0), (gate, voltage), (source, 0)):
            if node.upper() not in ("VDD", "VSS"):
                settings.append(f"v(x1.{node.lower()})={value if high else voltage - value}")
    return ".nodeset " + " ".join(settings) + "\n"


def supply_deck(title, models, subcircuit, cell, pins, voltage, temperature, devices):
    """AC and DC supply current, with the gate current sum of a decap."""
    text = deck_header(title, models, subcircuit, temperature)
    if devices:
        text += decap_nodesets(devices, voltage)
    text += (f"VDD vdd 0 dc {voltage} ac 1\n"
             f"X1 {pins} {cell}\n"
             ".control\n"
             "op\n"
             "let supply = -i(VDD)\n"
             "print supply\n")
    if devices:
        terms = " + ".join(f"abs(@n.x1.{device[0].lower()}[igtot])" for device in devices)
        text += f"let gate = {terms}\nprint gate\n"
    text += (f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}\n"
             "let reactive = -imag(i(VDD))\n"
             "print reactive\n"
             ".endc\n"
             ".end\n")
    return text


def ramp_deck(title, models, subcircuit, cell, voltage, temperature, devices):
    low = voltage - RAMP_STEP / 2
    high = voltage + RAMP_STEP / 2
    start = 100e-12
    stop = start + RAMP_TIME
    return (deck_header(title, models, subcircuit, temperature)
            + decap_nodesets(devices, low)
            + f"VDD vdd 0 pwl(0 {low} {start:g} {low} {stop:g} {high} {stop + start:g} {high})\n"
            f"X1 0 vdd {cell}\n"
            ".control\n"
            f"tran 0.5p {stop + start:g}\n"
            f"meas tran ramp_current avg i(VDD) from={start + RAMP_TIME / 4:g} to={stop - RAMP_TIME / 4:g}\n"
            "let ramp = -ramp_current\n"
            "print ramp\n"
            ".endc\n"
            ".end\n")


# ---------------------------------------------------------------- Simulation
def run_deck(ngspice, folder, name, text, keys):
    deck = os.path.join(folder, name + ".cir")
    with open(deck, "w") as handle:
        handle.write(text)
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        result = subprocess.run([ngspice, "-b", deck], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: ngspice ran past {TIMEOUT} s")
    output = result.stdout + result.stderr
    with open(os.path.join(folder, name + ".log"), "w") as log:
        log.write(output)
    if result.returncode != 0:
        raise CheckError(f"{name}: ngspice exit code {result.returncode}")
    for line in output.splitlines():
        if re.match(r"\s*(Error|Could not find)", line, re.IGNORECASE):
            raise CheckError(f"{name}: {line.strip()}")

    values = {}
    for key in keys:
        found = re.findall(rf"^\s*{key}\s*=\s*(\S+)", output, re.MULTILINE)
        if len(found) != 1:
            raise CheckError(f"{name}: no value for {key}")
        try:
            values[key] = float(found[0])
        except ValueError:
            raise CheckError(f"{name}: cannot parse {key} = {found[0]}")
        if not math.isfinite(values[key]):
            raise CheckError(f"{name}: {key} is not finite")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--models", default=os.environ.get("DECAP_MODELS", f"{PDK}/models/ngspice"),
                        help="folder of 7nm_{TT,SS,FF}.pm")
    parser.add_argument("--osdi", default=f"{PDK}/models/osdi/bsimcmg.osdi")
    parser.add_argument("--netlists", default=f"{PDK}/netlist")
    parser.add_argument("--lef", default=LEF)
    parser.add_argument("--def", dest="layout", help="also sum the decap of this layout at TT")
    args = parser.parse_args()

    # Cases
    cases = []
    for flavour, suffix in FLAVOURS.items():
        corners = ("TT", "SS", "FF") if flavour == "L" else ("TT",)
        for corner in corners:
            for base in DECAPS:
                cases.append((base + suffix, flavour, corner, "0 vdd", ""))
    for tie, pins in (("A low", "0 vdd 0 y"), ("A high", "0 vdd vdd y")):
        cases.append(("INVx1" + FLAVOURS["L"], "L", "TT", pins, tie))

    try:
        widths = {}
        for flavour in FLAVOURS:
            widths[flavour] = read_widths(f"{args.lef}/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        if not os.path.isfile(args.osdi):
            raise CheckError(f"missing OSDI model {args.osdi}")

        with tempfile.TemporaryDirectory(prefix="decap_values_") as folder:
            with open(os.path.join(folder, ".spiceinit"), "w") as init:
                init.write(f"osdi {args.osdi}\n")

            # Subcircuits
            subcircuits = {}
            devices = {}
            for cell, flavour, _, _, _ in cases:
                if cell in subcircuits:
                    continue
                if cell not in widths[flavour]:
                    raise CheckError(f"no LEF size for {cell}")
                path = os.path.join(folder, cell + ".sp")
                text, devices[cell] = cell_netlist(f"{args.netlists}/asap7sc7p5t_28_{flavour}.sp", cell)
                with open(path, "w") as handle:
                    handle.write(text)
                subcircuits[cell] = path

            # Supply decks
            jobs = []
            for index, (cell, flavour, corner, pins, tie) in enumerate(cases):
                voltage, temperature = CORNERS[corner]
                models = f"{args.models}/7nm_{corner}.pm"
                title = f"{cell} {corner} {tie}".strip()
                decap = devices[cell] if not tie else []
                text = supply_deck(title, models, subcircuits[cell], cell, pins, voltage, temperature, decap)
                keys = ("supply", "gate", "reactive") if decap else ("supply", "reactive")
                jobs.append((f"case{index:02d}", text, keys))

            # Ramp cross-check
            check_cell = "DECAPx10" + FLAVOURS["L"]
            voltage, temperature = CORNERS["TT"]
            text = ramp_deck(f"{check_cell} TT ramp", f"{args.models}/7nm_TT.pm",
                             subcircuits[check_cell], check_cell, voltage, temperature, devices[check_cell])
            jobs.append(("ramp", text, ("ramp",)))

            results = [run_deck(args.ngspice, folder, name, text, keys) for name, text, keys in jobs]
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    # Table
    header = ("cell", "flavour", "corner", "width_um", "capacitance_fF", "fF_per_um2", "leakage_nA", "leakage_pW")
    print(f"{header[0]:<26} {header[1]:<7} {header[2]:<6} {header[3]:>8} {header[4]:>14} "
          f"{header[5]:>10} {header[6]:>10} {header[7]:>10}")
    capacitance = {}
    typical = {}
    for (cell, flavour, corner, _, tie), values in zip(cases, results):
        voltage, _ = CORNERS[corner]
        width = widths[flavour][cell]
        farads = values["reactive"] / (2 * math.pi * FREQUENCY)
        if farads <= 0:
            print(f"ERROR: {cell} {corner} {tie}: capacitance is not positive", file=sys.stderr)
            return 1
        femtofarads = farads * 1e15
        capacitance[(cell, corner, tie)] = femtofarads
        name = f"{cell} ({tie})" if tie else cell
        leakage = values["supply"]
        if "gate" in values:
            if abs(values["supply"] - values["gate"]) > SUPPLY_FLOOR:
                print(f"ERROR: {cell} {corner}: supply current {values['supply']:.3e} A is not its "
                      f"gate current {values['gate']:.3e} A", file=sys.stderr)
                return 1
            leakage = values["gate"]
        if corner == "TT" and not tie:
            typical[cell] = (femtofarads, leakage * voltage)
        print(f"{name:<26} {flavour:<7} {corner:<6} {width:>8.3f} {femtofarads:>14.4f} "
              f"{femtofarads / (width * ROW_HEIGHT):>10.3f} {leakage * 1e9:>10.5f} "
              f"{leakage * voltage * 1e12:>10.2f}")

    # Cross-check
    ramp = results[-1]["ramp"] / (RAMP_STEP / RAMP_TIME) * 1e15
    alternating = capacitance[(check_cell, "TT", "")]
    difference = (ramp - alternating) / alternating
    print()
    print(f"Ramp cross-check {check_cell} TT: {ramp:.4f} fF by ramp, {alternating:.4f} fF by AC, "
          f"difference {difference * 100:+.2f} %")
    if abs(difference) > RAMP_TOLERANCE:
        print("ERROR: ramp and AC capacitance disagree", file=sys.stderr)
        return 1

    # Decap of a layout
    if args.layout:
        counts = {}
        with open(args.layout) as layout:
            for line in layout:
                match = re.match(r"^\s*-\s+\S+\s+(DECAP\S+)\s", line)
                if match:
                    counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        missing = sorted(set(counts) - set(typical))
        if missing:
            print(f"ERROR: no measured value for {' '.join(missing)}", file=sys.stderr)
            return 1
        cells = sum(counts.values())
        farads = sum(typical[cell][0] * count for cell, count in counts.items())
        watts = sum(typical[cell][1] * count for cell, count in counts.items())
        print()
        print(f"Decap of {args.layout} at TT: {cells} cells, {farads / 1e3:.1f} pF, leakage {watts * 1e6:.3f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
