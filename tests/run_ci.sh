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
# The 1.3 patches on top of those of 1.1, with their own configuration.
step metal3_sources  make metal3-sources
step metal3_model    bash -c 'cd build/metal3/src && python3 -m pytest -q -p no:cacheprovider tests/test_model.py'
step metal3_function signoff run signoff/mantella_fmu_metal3.toml --only lock,design,bench,mutants,coverage \
                         --out build/signoff/ci-metal3-function -j "$THREADS"
# The 1.3 testbench at the 1.2 GHz period as well, as the sign-off command
# runs it.
step metal3_periods  python3 tests/bench_periods.py --config signoff/mantella_fmu_metal3.toml --period 0.8333 \
                         --out build/periods-ci --threads "$THREADS"

# ---------------------------------------------------------------- 1.2 GHz grade
# The grade's configuration on the 1.3 sources, for the lock and the design.
step grade1200_sources make grade1200-sources
step grade1200_config  signoff run signoff/mantella_fmu_1200.toml --only lock,design \
                           --out build/signoff/ci-grade1200 -j "$THREADS"

# ---------------------------------------------------------------- flow through global placement
step flow         make THREADS="$THREADS" synth floorplan place picture
step equivalence  make THREADS="$THREADS" equivalence
step floorplan    make THREADS="$THREADS" check
step xcheck       make THREADS="$THREADS" xcheck
step scan_shift   make THREADS="$THREADS" scan-shift
step twins        make THREADS="$THREADS" twins
step early        signoff run "$CONFIG" --early build/flow/place/3_place.def --out build/signoff/ci-early -j "$THREADS"

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
