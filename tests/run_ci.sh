#!/usr/bin/env bash
# ============================================================================
# run_ci.sh
# Integration checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
CONFIG=signoff/mantella_fmu.toml
LOGS=build/ci
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one check, its log in build/ci/NAME.log
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), see $LOGS/$name.log"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}


# ---------------------------------------------------------------- model and cases
step model        python3 -m pytest -q tests/test_model.py
step cases        python3 tests/gen_cases.py --check

# ---------------------------------------------------------------- function
step function     signoff run "$CONFIG" --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j "$THREADS"

# ---------------------------------------------------------------- function of release 1.1
# The patched copy of the sources, its model tests and its bench, mutants
# and coverage under the ECO's own configuration.
step eco1_sources  make eco1-sources
step eco1_model    bash -c 'cd build/eco1/src && python3 -m pytest -q -p no:cacheprovider tests/test_model.py'
step eco1_function signoff run signoff/mantella_fmu_eco1.toml --only lock,design,bench,mutants,coverage \
                       --out build/signoff/ci-eco1-function -j "$THREADS"

# ---------------------------------------------------------------- release 1.2
# Release 1.2 has the 1.1 function, so its configuration is checked for the
# lock and the design alone, and the spare coverage check on its cases.
step base2_config  signoff run signoff/mantella_fmu_base2.toml --only lock,design \
                       --out build/signoff/ci-base2 -j "$THREADS"
step base2_coverage python3 -m pytest -q -p no:cacheprovider tests/test_spare_coverage.py

# ---------------------------------------------------------------- function of release 1.3
# The 1.3 patches on top of those of 1.1, with their own configuration. Its
# mutants and coverage were judged at its release and run again in make
# signoff-all, and CI spends that time on the grade, whose RTL differs from
# 1.3 in two lines.
step metal3_sources  make metal3-sources
step metal3_model    bash -c 'cd build/metal3/src && python3 -m pytest -q -p no:cacheprovider tests/test_model.py'
step metal3_function signoff run signoff/mantella_fmu_metal3.toml --only lock,design,bench \
                         --out build/signoff/ci-metal3-function -j "$THREADS"

# ---------------------------------------------------------------- function of release 2.0
# The grade's RTL and its own configuration at 0.8333 ns, the lockstep run
# against the 1.3 RTL (its two bad copies run in make signoff), and the LEF
# comparison.
step grade1200_sources  make grade1200-sources
step grade1200_function signoff run signoff/mantella_fmu_1200.toml --only lock,design,bench,mutants,coverage \
                            --out build/signoff/ci-grade1200-function -j "$THREADS"
step grade1200_lockstep make THREADS="$THREADS" grade1200-lockstep
step lef_compare        python3 -m pytest -q -p no:cacheprovider tests/test_lef_compare.py

# ---------------------------------------------------------------- flow through global placement
step flow         make THREADS="$THREADS" synth floorplan place picture
step equivalence  make THREADS="$THREADS" equivalence
step floorplan    make THREADS="$THREADS" check
step xcheck       make THREADS="$THREADS" xcheck
step scan_shift   make THREADS="$THREADS" scan-shift
step twins        make THREADS="$THREADS" twins
step early        signoff run "$CONFIG" --early build/flow/place/3_place.def --out build/signoff/ci-early -j "$THREADS"

# ---------------------------------------------------------------- grade flow through placement and its spares
step grade1200_flow        make THREADS="$THREADS" grade1200-place grade1200-equivalence
step grade1200_spares      make THREADS="$THREADS" grade1200-spare-checks
step grade1200_early       signoff run signoff/mantella_fmu_1200.toml --early build/grade1200/flow/place/3_place.def \
                               --out build/signoff/ci-grade1200-early -j "$THREADS"

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
