#!/usr/bin/env python3
# ============================================================================
# changed_mutants.py
# Bench runs against listed mutants of changed RTL
# ============================================================================

import argparse
import concurrent.futures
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


# ---------------------------------------------------------------- checks beside the bench
# The options below add, for each mutant, runs of further testbenches, the
# gating check of the workload run and a table of each clock gate's
# flip-flops and enable. Without them every mutant is judged by the bench
# alone, as before.
def verilate(sources, top, folder, threads, options=()):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads), *options,
               "--top-module", top, "-Mdir", str(folder / "verilator")] + [str(s) for s in sources]
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "verilator.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"{top} does not build, see {folder / 'verilator.log'}")
    return folder / "verilator" / f"V{top}"


def traced_bench(sources, design, folder, threads):
    """The bench with a dump of the design, as the gating check builds it."""
    import gate_duty
    bench_top = design["bench"]["top"]
    bench = ROOT / design["bench"]["files"][0]
    instance = gate_duty.bench_instance(bench, design["top"])
    folder.mkdir(parents=True, exist_ok=True)
    dump = folder / "duty_dump.sv"
    dump.write_text(gate_duty.DUMP_MODULE.format(plusarg=gate_duty.DUMP_PLUSARG, top=bench_top, instance=instance))
    config = folder / "duty.vlt"
    config.write_text(gate_duty.TRACE_CONFIG.format(top=bench_top))
    return verilate([config] + sources + [dump], bench_top, folder, threads,
                    ["--trace", "--trace-max-width", "4096", "--output-split-cfuncs", "1000",
                     "--output-groups", str(threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"])


CLOCK_SELECT = re.compile(r"assign\s+(\w+)\s*=\s*\(mutant\s*==\s*(\d+)\)\s*\?\s*(\w+)\s*:\s*(\w+)\s*;")


BLOCK = re.compile(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b")


def clock_selects(files):
    """Clock selects of the mutants by module: (generate block, net, mutant, its clock, the clock otherwise)."""
    import gate_duty
    selects = {}
    for path in files:
        text = path.read_text()
        code = re.sub(r"//[^\n]*|/\*.*?\*/", lambda comment: " " * len(comment.group(0)), text, flags=re.S)
        found = []
        for match in CLOCK_SELECT.finditer(code):
            blocks = []
            for block in BLOCK.finditer(code, 0, match.start()):
                if block.group(0) == "end":
                    blocks = blocks[:-1]
                else:
                    blocks.append(block.group(1))
            label = next((name for name in reversed(blocks) if name), None)
            net, number, chosen, other = match.groups()
            found.append((label, net, int(number), chosen, other))
        if found:
            for name in gate_duty.parse_modules({str(path): text}):
                selects[name] = found
    return selects


def select_probe(gate_duty):
    class SelectProbe(gate_duty.Probe):
        """The design as one mutant sees it, each clock select taken as the clock it passes."""

        mutant = 0
        selects = {}

        def __init__(self, *arguments):
            self.aliases = {}
            super().__init__(*arguments)
            for scope, module in list(self.scope_modules.items()):
                for block, net, number, chosen, other in self.selects.get(module, []):
                    if block != self.block_of(scope):
                        continue
                    code = self.codes.get(".".join(scope + (net,)))
                    target = self.lookup(scope, chosen if self.mutant == number else other)
                    if code is not None and target is not None:
                        self.aliases[code] = target

        def lookup(self, scope, name):
            code = super().lookup(scope, name)
            return self.aliases.get(code, code)

    return SelectProbe


def gating_check(binary, design, sources, mutant, folder, period, timeout, limits, reference, tolerance, table):
    """Failing rows of the gating check and of the gate table on the workload run, or why they could not run."""
    import gate_duty
    vcd = folder / f"{mutant}_workload.vcd"
    log = folder / f"{mutant}_gating_workload.log"
    verdict = run_bench(binary, [f"+test={gate_duty.RUN}", f"+mutant={mutant}", f"+period_ns={period}",
                                 f"+{gate_duty.DUMP_PLUSARG}={vcd}"], log, timeout)
    try:
        if verdict != "pass":
            return None, None, f"workload {verdict}"
        probe = select_probe(gate_duty)
        probe.mutant = mutant
        probe.selects = clock_selects(sources)
        gate_duty.Probe = probe
        modules = gate_duty.parse_modules({str(path): path.read_text() for path in sources})
        instance = gate_duty.bench_instance(ROOT / design["bench"]["files"][0], design["top"])
        # An enable that differs from its table at any edge makes its
        # expression true there.
        differences = [gate_duty.Expression(f"{gate}.enable ^ ({enable})") for gate, _, enable in table]
        with open(vcd) as stream:
            result = gate_duty.measure(stream, modules, design["top"], instance, differences)
    except (gate_duty.DutyError, OSError) as error:
        return None, None, f"not judged: {error}"
    finally:
        vcd.unlink(missing_ok=True)

    failing = []
    for name, limit, share, verdict in gate_duty.judge(result["gates"], limits, reference, tolerance):
        if verdict == "FAIL open share above its limit":
            failing.append(f"{name} open {100.0 * share:.1f}% over {limit:.1f}%")
        elif not verdict.startswith("PASS"):
            failing.append(f"{name} {verdict[5:]}")
    measured = {gate["gate"]: gate["bits"] for gate in result["gates"]}
    rows = []
    for (name, bits, _), signal in zip(table, result["signals"]):
        if measured.get(name) != bits:
            rows.append(f"{name} drives {measured.get(name, 'no')} flip-flops, not {bits}")
        if signal["true"] or signal["unknown"]:
            rows.append(f"{name} enable differs from its table at {signal['true'] + signal['unknown']} edges")
    return failing, rows, None


def read_gate_table(path):
    """Gate, flip-flops and enable of each listed gate."""
    import gate_duty
    table = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("#", 1)[0].split(None, 2)
        if not fields:
            continue
        if len(fields) != 3 or not fields[1].isdigit() or any(row[0] == fields[0] for row in table):
            sys.exit(f"{path}:{number}: expected a gate, its flip-flops and its enable, once a gate")
        try:
            gate_duty.Expression(fields[2])
        except gate_duty.DutyError as error:
            sys.exit(f"{path}:{number}: {error}")
        table.append((fields[0], int(fields[1]), fields[2].strip()))
    if not table:
        sys.exit(f"{path}: no gate listed")
    return table


def judge_mutant(task):
    """Every check of one mutant, in the order further benches, bench, gating."""
    number, binary, extras, traced, design, sources, out, timeout, first_failure, gating = task
    period = design["clocks"][0]["period_ns"]
    outcome = {"number": number, "extra": {}, "bench": {}, "gating": None, "table": None, "gating_note": None}
    for top, extra_binary, runs in extras:
        for run in runs:
            outcome["extra"][f"{top}:{run}"] = run_bench(extra_binary, [f"+test={run}", f"+mutant={number}"],
                                                         out / f"{number}_{top}_{run}.log", timeout)
    for plusargs in design["bench"]["plusargs"]:
        run = plusargs.lstrip("+").replace(" +", ",")
        arguments = shlex.split(plusargs) + [f"+mutant={number}", f"+period_ns={period}"]
        outcome["bench"][run] = run_bench(binary, arguments, out / f"{number}_{run.replace('=', '_')}.log", timeout)
        if first_failure and outcome["bench"][run] != "pass":
            break
    if gating:
        if outcome["bench"].get("test=workload", "pass") != "pass":
            outcome["gating_note"] = "workload fails"
        else:
            outcome["gating"], outcome["table"], outcome["gating_note"] = gating_check(
                traced, design, sources, number, out, period, timeout, *gating)
    return outcome


def describe(outcome):
    """Which checks caught the mutant, or an empty list."""
    found = []
    bench = [f"{run}:{verdict}" for run, verdict in outcome["bench"].items() if verdict != "pass"]
    if bench:
        found.append("bench " + " ".join(bench))
    for run, verdict in outcome["extra"].items():
        if verdict != "pass":
            top, name = run.split(":", 1)
            found.append(f"{top} test={name}:{verdict}")
    for check in ("gating", "table", "lockstep"):
        rows = outcome.get(check)
        if rows:
            found.append(f"{check} " + "; ".join(rows[:2]) + (f"; {len(rows) - 2} more" if len(rows) > 2 else ""))
    return found


# ---------------------------------------------------------------- lockstep of the survivors
def lockstep_module():
    import importlib.util
    spec = importlib.util.spec_from_file_location("lockstep_run", ROOT / "tests/lockstep/run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def lockstep_build(args, design, design_files, models, out):
    """Both copies under the comparing wrapper, built once for each testbench."""
    lockstep = lockstep_module()
    top, released_files = lockstep.wrapper.design_files(args.lockstep_released)
    files, _ = lockstep.wrapper.generate(top, released_files, design_files, out / "lockstep" / "src",
                                         tuple(args.lockstep_labels))
    benches = args.lockstep_benches or [(ROOT / design["bench"]["files"][0], design["bench"]["top"],
                                         [plusargs.lstrip("+").removeprefix("test=")
                                          for plusargs in design["bench"]["plusargs"]])]
    schedule = []
    for bench, top, runs in benches:
        binary, _ = lockstep.build(out / "lockstep" / top, [ROOT / bench] + files + models, args.threads, top)
        schedule += [(binary, run) for run in runs]
    return schedule


def lockstep_run(task):
    """The lockstep verdict of one run of one mutant, PASS or FAIL with its first mismatch."""
    binary, run, mutant, period, folder, timeout = task
    lockstep = lockstep_module()
    log = folder / f"{mutant}_{run}.log"
    start = time.time()
    try:
        with open(log, "w") as output:
            code = subprocess.run([str(binary), f"+test={run}", f"+period_ns={period}", f"+mutant={mutant}"],
                                  stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    summaries = [lockstep.SUMMARY.match(line) for line in lines if line.startswith("LOCKSTEP SUMMARY")]
    return lockstep.good_verdict({"run": run, "seconds": time.time() - start, "code": code, "log": log,
                                  "bench": verdicts[-1] if verdicts else None,
                                  "mismatches": [line for line in lines if line.startswith("LOCKSTEP FAIL")],
                                  "summary": summaries[-1] if summaries else None})


def lockstep_survivors(args, design, design_files, models, out, numbers):
    """Failing lockstep runs of each mutant number, after a baseline without a mutant that must pass."""
    started = time.time()
    schedule = lockstep_build(args, design, design_files, models, out)
    folder = out / "lockstep" / "logs"
    folder.mkdir(parents=True, exist_ok=True)
    period = design["clocks"][0]["period_ns"]
    tasks = [(binary, run, number, period, folder, args.lockstep_timeout)
             for number in [0] + numbers for binary, run in schedule]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        verdicts = list(pool.map(lockstep_run, tasks))
    failing = {number: [] for number in [0] + numbers}
    for (_, run, number, _, _, _), verdict in zip(tasks, verdicts):
        if not verdict.startswith("PASS"):
            failing[number].append(f"{run}: {verdict[5:]}")
    if failing[0]:
        raise RuntimeError("the lockstep run fails without a mutant: " + "; ".join(failing[0]))
    print(f"lockstep of {len(numbers)} survivors, {len(schedule)} runs each, in {time.time() - started:.0f} s")
    return failing


def run_extended(args, mutants, design, sources, models, binary, builds, out):
    started = time.time()
    extras = [(top, builds[top].result(), runs) for _, top, runs in args.extra_benches]
    traced = builds["traced"].result() if "traced" in builds else None
    gating = None
    if args.gating_limits:
        import gate_duty
        gating = (gate_duty.parse_limits(args.gating_limits.read_text(), str(args.gating_limits)),
                  gate_duty.parse_reference(args.gating_reference.read_text(), str(args.gating_reference)),
                  args.gating_tolerance, read_gate_table(args.gating_table) if args.gating_table else [])
    rtl = [source for source in sources if source.parent == out / "rtl"]

    def task(number, first_failure):
        return number, binary, extras, traced, design, rtl, out, args.timeout, first_failure, gating

    # no mutant: every run and every check passes
    baseline = judge_mutant(task(0, False))
    found = describe(baseline)
    note = baseline["gating_note"]
    print(f"{'none':24} " + " ".join(f"{run}:{verdict}" for run, verdict in
                                     {**baseline["extra"], **baseline["bench"]}.items())
          + (f" gating:{'pass' if not found and not note else 'fail'}" if gating else ""), flush=True)
    if found or note:
        sys.exit("the checks fail without a mutant: " + "; ".join(found + ([note] if note else [])))

    # each mutant
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(judge_mutant, [task(mutant["number"], args.first_failure) for mutant in mutants]))

    # Survivors are compared cycle by cycle with the given release.
    if args.lockstep_released:
        survivors = [mutant["number"] for mutant, outcome in zip(mutants, outcomes) if not describe(outcome)]
        if survivors:
            design_files = [out / "rtl" / pathlib.Path(path).name
                            if (out / "rtl" / pathlib.Path(path).name).exists() else ROOT / path
                            for path in design["files"]]
            failing = lockstep_survivors(args, design, design_files, models, out, survivors)
            for outcome in outcomes:
                outcome["lockstep"] = failing.get(outcome["number"])

    width = max(len(mutant["name"]) for mutant in mutants)
    lines, unexpected, records = [], [], []
    caught = 0
    for mutant, outcome in zip(mutants, outcomes):
        found = describe(outcome)
        verdict = "caught" if found else "survived"
        caught += verdict == "caught"
        if verdict != ("survived" if mutant["expected"] == "equivalent" else "caught"):
            unexpected.append(mutant["name"])
        detail = " | ".join(found) or "every check passes"
        if not found and outcome.get("lockstep") == []:
            detail += ", the lockstep run too"
        if not found and outcome["gating_note"]:
            detail += f" (gating {outcome['gating_note']})"
        lines.append(f"{mutant['number']:3d} {mutant['name']:{width}} {verdict:9} {detail}")
        records.append(dict(mutant, verdict=verdict, caught_by=found, **{key: outcome[key] for key in
                                                                         ("extra", "bench", "gating", "table",
                                                                         "gating_note", "lockstep")
                                                                         if key in outcome}))
    (out / "verdicts.txt").write_text("\n".join(lines) + "\n")
    (out / "verdicts.json").write_text(json.dumps(records, indent=1) + "\n")
    print("\n".join(lines))
    by_check = {}
    for record in records:
        for found in record["caught_by"]:
            check = found.split(" ", 1)[0]
            by_check[check] = by_check.get(check, 0) + 1
    print("caught by " + ", ".join(f"{check} {count}" for check, count in by_check.items()))
    print(f"{len(mutants)} mutants judged in {time.time() - started:.0f} s, {args.jobs} at a time")
    print(f"{caught} of {len(mutants)} caught, {len(mutants) - caught} survived"
          + (f", not as listed: {' '.join(unexpected)}" if unexpected else ""))
    return 1 if unexpected else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", type=pathlib.Path, default=ROOT / "eco/metal3/mutants.txt")
    parser.add_argument("--patch", type=pathlib.Path, default=ROOT / "eco/metal3/mutants.patch")
    parser.add_argument("--src", type=pathlib.Path, default=ROOT / "build/metal3/src")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/metal3/mutants")
    parser.add_argument("--models", type=pathlib.Path, help="bench models of the macros, default SRC/tb/models")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--jobs", type=int, default=1, help="mutants judged at a time")
    parser.add_argument("--first-failure", action="store_true", help="stop a mutant's bench runs at the first failure")
    parser.add_argument("--extra-bench", nargs="+", action="append", default=[], metavar=("FILE TOP", "RUN"),
                        help="a further testbench run on every mutant, its top module and its runs (+test=RUN)")
    parser.add_argument("--gating-limits", type=pathlib.Path, help="open-share limits, for a gating check of each mutant")
    parser.add_argument("--gating-reference", type=pathlib.Path, help="gates that need no limit")
    parser.add_argument("--gating-tolerance", type=float, default=0.5, help="points of open share over a limit")
    parser.add_argument("--gating-table", type=pathlib.Path, help="flip-flops and enable of each listed gate")
    parser.add_argument("--lockstep-released", type=pathlib.Path,
                        help="design description of a release that the survivors run in lockstep with")
    parser.add_argument("--lockstep-labels", nargs=2, metavar=("RELEASED", "MUTANT"),
                        default=["released copy", "mutant copy"], help="names of the two copies in messages")
    parser.add_argument("--lockstep-bench", nargs="+", action="append", default=[], metavar=("FILE TOP", "RUN"),
                        help="a testbench of the lockstep run, its top module and its runs; the bench by default")
    parser.add_argument("--lockstep-timeout", type=float, default=900.0, help="seconds for one lockstep run")
    args = parser.parse_args()
    extended = (args.jobs != 1 or args.first_failure or args.extra_bench or args.gating_limits
                or args.lockstep_released)
    if any(len(extra) < 3 for extra in args.extra_bench):
        sys.exit("a further testbench needs its top module and its runs")
    args.extra_benches = [(pathlib.Path(extra[0]), extra[1], extra[2:]) for extra in args.extra_bench]
    if any(len(bench) < 3 for bench in args.lockstep_bench):
        sys.exit("a lockstep testbench needs its top module and its runs")
    args.lockstep_benches = [(pathlib.Path(bench[0]), bench[1], bench[2:]) for bench in args.lockstep_bench]
    if len({top for _, top, _ in args.extra_benches}) != len(args.extra_benches):
        sys.exit("two further testbenches with one top module")
    if args.gating_limits and not args.gating_reference:
        sys.exit("the gating check needs its reference gates")
    if args.gating_table and not args.gating_limits:
        sys.exit("the gate table is checked on the gating check's run")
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

    # Further builds run one after another beside the bench's build, which
    # leaves them half of the threads.
    builds = {}
    threads = args.threads
    if extended:
        sys.path.insert(0, str(ROOT / "tests"))
        if args.extra_bench or args.gating_limits:
            threads = max(1, args.threads // 2)
            others = max(1, args.threads - threads)
            pool = concurrent.futures.ThreadPoolExecutor(max_workers=1)
            design_sources = sources[len(design["bench"]["files"]):]
            for bench, top, _ in args.extra_benches:
                builds[top] = pool.submit(verilate, [ROOT / bench] + design_sources, top, out / top, others)
            if args.gating_limits:
                builds["traced"] = pool.submit(traced_bench, sources, design, out / "traced", others)

    # one build for all mutants
    started = time.time()
    # The bench's main process compiles to one very large function. Split
    # functions without optimisation take the build from about half an hour
    # to minutes, and the runs stay short.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads),
               "--output-split-cfuncs", "1000", "--output-groups", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", design["bench"]["top"], "-Mdir", str(out / "verilator")] + [str(s) for s in sources]
    with open(out / "verilator.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"the bench does not build, see {out / 'verilator.log'}")
    binary = out / "verilator" / f"V{design['bench']['top']}"
    print(f"bench built in {time.time() - started:.0f} s")
    if extended:
        try:
            return run_extended(args, mutants, design, sources, sorted(models.glob("*.sv")), binary, builds, out)
        except RuntimeError as error:
            sys.exit(str(error))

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
