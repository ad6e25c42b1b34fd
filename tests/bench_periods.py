#!/usr/bin/env python3
# ============================================================================
# bench_periods.py
# Testbench runs at other core clock periods
# ============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def scratch_config(config, period, out):
    text = config.read_text()
    match = re.search(r'^design\s*=\s*"([^"]+)"', text, re.M)
    if not match:
        sys.exit(f"{config}: no design line")
    design = json.loads((ROOT / match.group(1)).read_text())

    # only the core clock moves
    clock = design["clocks"][0]
    if clock["port"] != "clk":
        sys.exit(f"{match.group(1)}: first clock is {clock['port']}, not clk")
    clock["period_ns"] = period
    clock["target_ns"] = period

    folder = out / f"{period:g}"
    (ROOT / folder).mkdir(parents=True, exist_ok=True)
    design_path = folder / f"{config.stem}.design.json"
    (ROOT / design_path).write_text(json.dumps(design, indent=2) + "\n")
    scratch = folder / config.name
    (ROOT / scratch).write_text(text[:match.start(1)] + str(design_path) + text[match.end(1):])
    return scratch


def run_one(config, period, out, threads):
    scratch = scratch_config(ROOT / config, period, out)
    name = f"{pathlib.Path(config).stem}-{period:g}"
    report_dir = out / "signoff" / name
    log = ROOT / out / f"{name}.log"
    start = time.time()
    with open(log, "w") as stream:
        subprocess.run(["signoff", "run", str(scratch), "--only", "lock,design,bench", "--out", str(report_dir),
                        "-j", str(threads)], cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)

    # every item of the three checks must pass
    verdict = "no report"
    failed = []
    notes = []
    report = ROOT / report_dir / "report.json"
    if report.exists():
        data = json.loads(report.read_text())
        verdict = data.get("verdict", "no verdict")
        for group in ("lock", "design", "bench"):
            check = data["checks"].get(group)
            # Where no locked limits are at hand, as in CI, the sign-off
            # command compares nothing and says why, which is kept as a note.
            if group == "lock" and check is not None and check.get("status") == "n/a" and not check.get("items"):
                notes.append(f"lock n/a: {'; '.join(check.get('notes', []))}")
                continue
            if check is None or check.get("status") != "pass":
                failed.append(group)
            for item in (check or {}).get("items", []):
                if item.get("status") != "pass":
                    failed.append(f"{group}/{item.get('name')}")
    good = "PARTIAL" in verdict and not failed
    line = (f"{'pass' if good else 'FAIL'}  {name:28s} {verdict:16s} {time.time() - start:6.0f} s"
            + (f"  failed: {', '.join(failed)}" if failed else "") + "".join(f"  ({note})" for note in notes))
    print(line, flush=True)
    return good, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", nargs="+", required=True, help="sign-off configurations")
    parser.add_argument("--period", nargs="+", type=float, required=True, help="core clock periods in ns")
    parser.add_argument("--out", default="build/periods")
    parser.add_argument("--threads", type=int, default=4, help="threads of each sign-off run")
    parser.add_argument("--jobs", type=int, default=1, help="sign-off runs side by side")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    runs = [(config, period) for config in arguments.config for period in arguments.period]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: run_one(run[0], run[1], out, arguments.threads), runs))

    print()
    for good, line in results:
        print(line)
    passed = sum(good for good, line in results)
    print(f"bench periods: {passed} of {len(results)} passed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
