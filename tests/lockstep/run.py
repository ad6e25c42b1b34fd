#!/usr/bin/env python3
# ============================================================================
# run.py
# Lockstep testbench runs of release 1.3 and the grade
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import wrapper  # noqa: E402

BAD_PATCHES = {
    "late-output": HERE / "late_output.patch",
    "moved-stage": HERE / "moved_stage.patch",
}

SUMMARY = re.compile(r"^LOCKSTEP SUMMARY (\d+) outputs compared at (\d+) clk and (\d+) hclk edges, (\d+) mismatches")


# ---------------------------------------------------------------- sources
def grade_sources(grade_files, patch, folder):
    """The grade's files, or a patched copy of them for a bad input."""
    if patch is None:
        return grade_files
    copy = folder / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    (copy / "rtl").mkdir(parents=True)
    copied = []
    for path in grade_files:
        target = copy / "rtl" / path.name
        shutil.copyfile(path, target)
        copied.append(target)
    result = subprocess.run(["patch", "-d", str(copy), "-p1", "--no-backup-if-mismatch", "-i", str(patch)],
                            capture_output=True, text=True)
    (folder / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"{patch.name} does not apply to the grade's RTL:\n{result.stdout}{result.stderr}")
    return copied


def bench_reaches_inside(bench):
    """Hierarchical names below the design instance, which the wrapper does not keep."""
    text = bench.read_text()
    instance = re.search(r"^\s*mantella_fmu\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", text, re.M)
    if not instance:
        raise RuntimeError(f"{bench}: no instance of mantella_fmu")
    return sorted(set(re.findall(r"\b" + instance.group(1) + r"\.(\w+)", text)))


# ---------------------------------------------------------------- build
def build(folder, sources, threads, top="mantella_fmu_tb"):
    # The testbench's main process becomes one coroutine of about 300,000
    # lines of C++, which took over 20 minutes to compile with optimization
    # and 80 s without it, so the model is compiled without.
    binary = folder / "verilator" / f"V{top}"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads),
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", top, "-Mdir", str(folder / "verilator")] + [str(path) for path in sources]

    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(path.read_bytes())
    stamp = folder / "build.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary, 0.0

    folder.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(folder / "verilator", ignore_errors=True)
    stamp.unlink(missing_ok=True)
    start = time.time()
    log = folder / "verilator.log"
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        tail = "".join(log.read_text().splitlines(keepends=True)[-30:])
        raise RuntimeError(f"build failed, see {log}:\n{tail}")
    stamp.write_text(digest.hexdigest())
    return binary, time.time() - start


# ---------------------------------------------------------------- runs
def run_one(binary, run, period, logs, timeout):
    log = logs / f"{run}.log"
    start = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run([str(binary), f"+test={run}", f"+period_ns={period}"],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    elapsed = time.time() - start

    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    mismatches = [line for line in lines if line.startswith("LOCKSTEP FAIL")]
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("LOCKSTEP SUMMARY")]
    return {
        "run": run,
        "seconds": elapsed,
        "code": code,
        "bench": verdicts[-1] if verdicts else None,
        "mismatches": mismatches,
        "summary": summaries[-1] if summaries else None,
        "log": log,
    }


def good_verdict(outcome):
    """PASS only with the bench's pass, a comparison on both clocks and no mismatch."""
    if outcome["code"] is None:
        return f"FAIL time-out, see {outcome['log']}"
    if outcome["mismatches"]:
        return "FAIL " + outcome["mismatches"][0]
    summary = outcome["summary"]
    if summary is None:
        return f"FAIL no lockstep summary, see {outcome['log']}"
    outputs, clk_edges, hclk_edges, mismatches = (int(value) for value in summary.groups())
    if outputs == 0 or clk_edges == 0 or hclk_edges == 0 or mismatches != 0:
        return "FAIL " + summary.group(0)
    if outcome["bench"] != "BENCH PASS":
        return "FAIL " + (outcome["bench"] or "no bench verdict")
    if outcome["code"] != 0:
        return f"FAIL exit code {outcome['code']}"
    return f"PASS {outputs} outputs at {clk_edges} clk and {hclk_edges} hclk edges"


def run_all(schedule, period, folder, jobs, timeout):
    """Every (binary, run) pair of the schedule, jobs at a time."""
    logs = folder / "logs"
    shutil.rmtree(logs, ignore_errors=True)
    logs.mkdir(parents=True)
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(lambda pair: run_one(pair[0], pair[1], period, logs, timeout), schedule))
    return outcomes, time.time() - start


# ---------------------------------------------------------------- variants
def prepare(arguments, name, bad, threads):
    top, released_files = wrapper.design_files(arguments.released)
    grade_top, grade_files = wrapper.design_files(arguments.grade)
    if grade_top != top:
        raise RuntimeError(f"top {grade_top} of the grade is not {top}")

    folder = arguments.out / name
    folder.mkdir(parents=True, exist_ok=True)
    patch = None if bad is None else arguments.patches[bad]
    grade_files = grade_sources(grade_files, patch, folder)
    shutil.rmtree(folder / "src", ignore_errors=True)
    design_files, compared = wrapper.generate(top, released_files, grade_files, folder / "src", arguments.labels)
    if not arguments.extra_bench:
        sources = [arguments.bench] + design_files + arguments.models
        binary, seconds = build(folder, sources, threads)
        built = f"built in {seconds:.0f} s" if seconds else "build unchanged"
        schedule = [(binary, run) for run in arguments.runs]
        return folder, schedule, f"{name}: {len(compared)} outputs compared ({', '.join(compared)}), {built}"

    # Each testbench has its own model of the same wrapper, and the two
    # share the compile jobs.
    benches = [(arguments.bench, "mantella_fmu_tb", folder, arguments.runs),
               (arguments.extra_bench, arguments.extra_top, folder / arguments.extra_top, arguments.extra_runs)]
    share = max(1, threads // len(benches))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(benches)) as pool:
        results = list(pool.map(lambda bench: build(bench[2], [bench[0]] + design_files + arguments.models,
                                                    share, bench[1]), benches))
    schedule = []
    notes = []
    for (_, bench_top, _, runs), (binary, seconds) in zip(benches, results):
        schedule += [(binary, run) for run in runs]
        notes.append(f"{bench_top} built in {seconds:.0f} s" if seconds else f"{bench_top} unchanged")
    label = arguments.labels[1]
    return folder, schedule, f"{name} ({label}): {len(compared)} outputs compared ({', '.join(compared)}), " \
                             + ", ".join(notes)


def check_grade(arguments):
    start = time.time()
    folder, schedule, built = prepare(arguments, "grade", None, arguments.threads)
    print(built, flush=True)
    outcomes, seconds = run_all(schedule, arguments.period, folder, arguments.jobs, arguments.timeout)
    passed = 0
    for outcome in outcomes:
        verdict = good_verdict(outcome)
        passed += verdict.startswith("PASS")
        print(f"{outcome['run']:<14} {outcome['seconds']:7.2f} s  {verdict}")
    failed = len(outcomes) - passed
    print(f"{len(outcomes)} runs at {arguments.period} ns in {seconds:.1f} s, {arguments.jobs} at a time")
    if arguments.extra_bench:
        print(f"build and runs in {time.time() - start:.0f} s with {arguments.threads} compile jobs")
    print(f"lockstep: {passed} passed, {failed} failed")
    return failed == 0


def check_bad(arguments):
    # A bad input passes this check only when some run stops on a lockstep
    # mismatch. The testbench sees release 1.3 alone, so it passes whatever
    # the grade's copy does. The copies are built side by side and share the
    # compile jobs.
    threads = max(1, arguments.threads // len(arguments.bad))
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(len(arguments.bad), arguments.threads)) as pool:
        builds = {bad: pool.submit(prepare, arguments, f"bad-{bad}", bad, threads) for bad in arguments.bad}

    passed = 0
    for bad in arguments.bad:
        name = f"bad-{bad}"
        try:
            folder, schedule, built = builds[bad].result()
        except RuntimeError as error:
            print(f"{name}: FAIL {error}")
            continue
        print(built, flush=True)
        outcomes, seconds = run_all(schedule, arguments.period, folder, arguments.jobs, arguments.timeout)
        caught = [outcome for outcome in outcomes if outcome["mismatches"]]
        for outcome in outcomes:
            if outcome["mismatches"]:
                shown = outcome["mismatches"][0]
            elif outcome["code"] is None:
                shown = "time-out"
            else:
                shown = "no mismatch, " + (outcome["bench"] or "no bench verdict")
            print(f"{outcome['run']:<14} {outcome['seconds']:7.2f} s  {shown}")
        if caught:
            passed += 1
            print(f"{name}: caught by {len(caught)} of {len(outcomes)} runs in {seconds:.1f} s")
        else:
            print(f"{name}: FAIL no run found a mismatch")
    failed = len(arguments.bad) - passed
    print(f"bad inputs: {passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, type=pathlib.Path, help="design description of release 1.3")
    parser.add_argument("--grade", required=True, type=pathlib.Path, help="design description of the grade")
    parser.add_argument("--bench", type=pathlib.Path, help="testbench, by default that of release 1.3")
    parser.add_argument("--models", required=True, nargs="+", type=pathlib.Path, help="SRAM and clock-gate models")
    parser.add_argument("--runs", required=True, nargs="+")
    parser.add_argument("--period", default="0.8333", help="core clock period in ns")
    parser.add_argument("--bad", action="append", choices=sorted(BAD_PATCHES),
                        help="run a patched grade copy that must fail")
    parser.add_argument("--bad-patch", action="append", type=pathlib.Path, default=[],
                        help="patch of the grade's RTL for a bad copy named after the file")
    parser.add_argument("--labels", nargs=2, metavar=("RELEASED", "GRADE"), default=list(wrapper.LABELS),
                        help="names of the two copies in the wrapper's messages")
    parser.add_argument("--extra-bench", type=pathlib.Path, help="a second testbench of the same wrapper")
    parser.add_argument("--extra-top", help="top module of the second testbench")
    parser.add_argument("--extra-runs", nargs="+", default=[], help="runs of the second testbench")
    parser.add_argument("--jobs", type=int, default=3, help="runs at a time")
    parser.add_argument("--threads", type=int, default=4, help="compile jobs")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for one run")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/lockstep"))
    arguments = parser.parse_args()

    arguments.labels = tuple(arguments.labels)
    arguments.patches = dict(BAD_PATCHES)
    for patch in arguments.bad_patch:
        name = patch.name.removesuffix(".patch").replace("_", "-")
        if name in arguments.patches:
            sys.exit(f"lockstep: FAIL two bad copies named {name}")
        if not patch.is_file():
            sys.exit(f"lockstep: FAIL no patch {patch}")
        arguments.patches[name] = patch.resolve()
        arguments.bad = (arguments.bad or []) + [name]
    if arguments.extra_bench and (not arguments.extra_top or not arguments.extra_runs):
        sys.exit("lockstep: FAIL a second testbench needs its top and its runs")
    shared = sorted(set(arguments.extra_runs) & set(arguments.runs))
    if shared:
        sys.exit(f"lockstep: FAIL runs named in both testbenches, whose logs would collide: {', '.join(shared)}")

    if arguments.bad:
        arguments.bad = list(dict.fromkeys(arguments.bad))
    if arguments.bench is None:
        design = json.loads(arguments.released.read_text())
        arguments.bench = pathlib.Path(design["bench"]["files"][0])
    for bench in [arguments.bench] + ([arguments.extra_bench] if arguments.extra_bench else []):
        try:
            inside = bench_reaches_inside(bench)
        except RuntimeError as error:
            sys.exit(f"lockstep: FAIL {error}")
        if inside:
            sys.exit(f"lockstep: FAIL the testbench names signals inside the design ({', '.join(inside)}), "
                     "which the wrapper does not keep")

    try:
        good = check_bad(arguments) if arguments.bad else check_grade(arguments)
    except RuntimeError as error:
        print(f"lockstep: FAIL {error}")
        good = False
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
