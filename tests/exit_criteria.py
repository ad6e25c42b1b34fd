#!/usr/bin/env python3
# ============================================================================
# exit_criteria.py
# Exit criteria of one make signoff build
# ============================================================================

import argparse
import json
import re
import sys

TWINS = re.compile(r"^\S+: (\d+) chain pin pairs, (\d+) mismatched, (\d+) missing$", re.M)
MODEL = re.compile(r"^(\S+)\s+ports (\d+)\s+compared (\d+)\s+without path (\d+)\s+paths \d+\s+"
                   r"worst difference (\S+) ps .*limit (\S+) ps\s+(PASS|FAIL)$", re.M)
CHAIN = re.compile(r"^(\S+)\s+chain\s+(.*?)\s+(PASS|FAIL)$", re.M)
SLACK = re.compile(r"(setup|hold) WNS\s+(\S+) ps")


def fail(message):
    sys.exit(f"exit criteria: {message}")


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--twins", required=True, help="output of flow/check_twins.py")
    parser.add_argument("--models", nargs="+", required=True, help="model check verdicts")
    parser.add_argument("--chain", nargs="+", required=True, help="chain check verdicts")
    args = parser.parse_args()

    rows = []

    # sign-off in every mode and corner
    report = json.loads(read(args.report))
    if "verdict" not in report or "checks" not in report:
        fail(f"{args.report} holds no verdict")
    slack = report["checks"].get("slack", {}).get("figures", {})
    figures = {name: value["value"] for name, value in slack.items()}
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for kind in ("setup", "hold"):
                name = f"{kind}_slack_{mode}_{corner}_ns"
                if name not in figures:
                    fail(f"{args.report} has no figure {name}")
                value = 1000.0 * figures[name]
                rows.append((f"{kind} slack, {mode} {corner}", f"{value:+.2f} ps", ">= 0", value >= 0))
    rows.append(("sign-off verdict", f"SIGNOFF {report['verdict']}", "SIGNOFF PASS", report["verdict"] == "PASS"))

    # chain pin twins on two abutted copies of the LEF
    found = TWINS.search(read(args.twins))
    if not found:
        fail(f"no pair count in {args.twins}")
    pairs, mismatched, missing = (int(value) for value in found.groups())
    rows.append(("chain pin twins", f"{pairs} pairs, {mismatched} mismatched, {missing} missing",
                 "0 mismatched, 0 missing", mismatched == 0 and missing == 0))

    # models against the routed macro's own timing
    for path in args.models:
        found = MODEL.search(read(path))
        if not found:
            fail(f"no verdict line in {path}")
        model, ports, compared, without, worst, limit, verdict = found.groups()
        rows.append((f"model {model}, worst port difference", f"{float(worst):+.2f} ps over {compared} ports",
                     f"within {limit} ps", verdict == "PASS" and abs(float(worst)) <= float(limit)))

    # chain paths between two abutted instances
    for path in args.chain:
        found = CHAIN.search(read(path))
        if not found:
            fail(f"no chain line in {path}")
        corner, text, verdict = found.groups()
        slacks = dict(SLACK.findall(text))
        if not slacks:
            fail(f"no slack in the chain line of {path}")
        for kind, value in slacks.items():
            rows.append((f"chain paths, {kind} at {corner.upper()}", f"{float(value):+.2f} ps", ">= 0",
                         verdict == "PASS" and float(value) >= 0))

    width = max(len(row[0]) for row in rows)
    for name, value, limit, met in rows:
        print(f"{'met ' if met else 'MISS'}  {name:<{width}}  {value:<36}  {limit}")
    missed = [row[0] for row in rows if not row[3]]
    print(f"exit criteria: {len(rows) - len(missed)} of {len(rows)} met")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
