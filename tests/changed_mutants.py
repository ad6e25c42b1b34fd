#!/usr/bin/env python3
# ============================================================================
# changed_mutants.py
# Bench runs against listed mutants of changed RTL
# ============================================================================

import argparse
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
VERDICTS = ("caught", "equivalent")


def read_mutants(path, patch_text):
    mutants = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = shlex.split(line, comments=True)
        if not fields:
            continue
        if len(fields) not in (2, 3) or not fields[0].isdigit() or (len(fields) == 3 and fields[2] not in VERDICTS):
            sys.exit(f"{path}:{number}: expected number, name and an optional verdict")
        if any(m["number"] == int(fields[0]) or m["name"] == fields[1] for m in mutants):
            sys.exit(f"{path}:{number}: {fields[0]} {fields[1]} listed twice")
        mutants.append(dict(number=int(fields[0]), name=fields[1], expected=fields[2] if len(fields) == 3 else "caught"))
    if not mutants:
        sys.exit(f"{path}: no mutants")

    # every listed mutant is selected in the patch, and the patch selects no other
    added = "\n".join(line for line in patch_text.splitlines() if line.startswith("+"))
    selected = {int(value) for value in re.findall(r"mutant\s*[!=]=\s*(\d+)", added)}
    listed = {mutant["number"] for mutant in mutants}
    if selected != listed:
        sys.exit(f"{path}: mutants listed but not in the patch: {sorted(listed - selected)}, "
                 f"in the patch but not listed: {sorted(selected - listed)}")
    return mutants


def run_bench(binary, plusargs, log, timeout):
    command = [str(binary)] + plusargs
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "hang"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0:
        return f"exit {result.returncode}"
    if any("%Error" in line for line in lines) or "BENCH FAIL" in " ".join(verdicts):
        return "fail"
    return "pass" if verdicts and verdicts[-1] == "BENCH PASS" else "no verdict"


def run_all(binary, design, mutant, folder, timeout):
    period = design["clocks"][0]["period_ns"]
    runs = {}
    for plusargs in design["bench"]["plusargs"]:
        run = plusargs.lstrip("+").replace(" +", ",")
        arguments = shlex.split(plusargs) + [f"+mutant={mutant}", f"+period_ns={period}"]
        runs[run] = run_bench(binary, arguments, folder / f"{mutant}_{run.replace('=', '_')}.log", timeout)
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", type=pathlib.Path, default=ROOT / "eco/metal3/mutants.txt")
    parser.add_argument("--patch", type=pathlib.Path, default=ROOT / "eco/metal3/mutants.patch")
    parser.add_argument("--src", type=pathlib.Path, default=ROOT / "build/metal3/src")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/metal3/mutants")
    parser.add_argument("--models", type=pathlib.Path, help="bench models of the macros, default SRC/tb/models")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0)
    args = parser.parse_args()
    src = args.src.resolve()
    out = args.out.resolve()

    patch_text = args.patch.read_text()
    mutants = read_mutants(args.mutants, patch_text)
    design = json.loads((src / "design.json").read_text())

    # RTL with every mutant behind its run-time select
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    shutil.copytree(src / "rtl", out / "rtl")
    applied = subprocess.run(["patch", "-d", str(out), "-p1", "-s", "--no-backup-if-mismatch"], input=patch_text,
                             text=True, capture_output=True)
    if applied.returncode != 0:
        sys.exit(f"{args.patch} does not apply: {applied.stdout}{applied.stderr}")
    sources = [ROOT / path for path in design["bench"]["files"]]
    for path in design["files"]:
        source = (ROOT / path).resolve()
        sources.append(out / "rtl" / source.name if source.parent == src / "rtl" else source)
    models = args.models.resolve() if args.models else src / "tb" / "models"
    sources += sorted(models.glob("*.sv"))
    if not any(models.glob("*.sv")):
        sys.exit(f"no bench models in {models}")
    if sum(source.parent == out / "rtl" for source in sources) != len(list((src / "rtl").glob("*.sv"))):
        sys.exit("the design's RTL files are not those of the patched copy")

    # one build for all mutants
    started = time.time()
    # The bench's main process compiles to one very large function. Split
    # functions without optimisation take the build from about half an hour
    # to minutes, and the runs stay short.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(args.threads),
               "--output-split-cfuncs", "1000", "--output-groups", str(args.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", design["bench"]["top"], "-Mdir", str(out / "verilator")] + [str(s) for s in sources]
    with open(out / "verilator.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"the bench does not build, see {out / 'verilator.log'}")
    binary = out / "verilator" / f"V{design['bench']['top']}"
    print(f"bench built in {time.time() - started:.0f} s")

    # no mutant
    runs = run_all(binary, design, 0, out, args.timeout)
    print(f"{'none':24} " + " ".join(f"{run}:{verdict}" for run, verdict in runs.items()))
    if any(verdict != "pass" for verdict in runs.values()):
        sys.exit("the bench fails without a mutant")

    # each mutant
    lines = []
    unexpected = []
    caught = 0
    for mutant in mutants:
        runs = run_all(binary, design, mutant["number"], out, args.timeout)
        failing = [f"{run}:{verdict}" for run, verdict in runs.items() if verdict != "pass"]
        verdict = "caught" if failing else "survived"
        caught += verdict == "caught"
        if verdict != ("survived" if mutant["expected"] == "equivalent" else "caught"):
            unexpected.append(mutant["name"])
        lines.append(f"{mutant['number']:3d} {mutant['name']:24} {verdict:9} " + (" ".join(failing) or "every run passes"))
    (out / "verdicts.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{caught} of {len(mutants)} caught, {len(mutants) - caught} survived"
          + (f", not as listed: {' '.join(unexpected)}" if unexpected else ""))
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
