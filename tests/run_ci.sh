#!/usr/bin/env bash
# ============================================================================
# run_ci.sh
# Integration checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/mantella_fmu.toml
LOGS=build/ci
mkdir -p "$LOGS/groups"
rm -f "$LOGS"/groups/*

# step NAME COMMAND...: runs one check, its log in build/ci/NAME.log and its
# verdict in the summary of the group that runs it
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "pass  $name  ($((SECONDS - start)) s)" >> "$summary"
    else
        {
            echo "FAIL  $name  ($((SECONDS - start)) s), see $LOGS/$name.log"
            tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
        } >> "$summary"
    fi
}

# The sources of 1.3, 2.0 and 3.1 are made once, before the groups start. Their
# stamp rules are forced, so two groups that both need the sources would
# rewrite the same stamp file at the same time. Every make call in a group
# therefore takes them as made (-o), and each group builds in its own BUILD
# folder.
group_make() {
    make -o build/metal3/src/design.json -o build/grade1200/src/design.json -o build/lowpower/src/design.json \
        THREADS="$THREADS" "$@"
}


# ================================================================ groups
# ---------------------------------------------------------------- model, cases and sources
sources() {
    step model              python3 -m pytest -q tests/test_model.py
    step cases              python3 tests/gen_cases.py --check
    step review_cases       python3 tests/review_cases.py --check
    step eco1_sources       make eco1-sources
    step eco1_model         bash -c 'cd build/eco1/src && python3 -m pytest -q -p no:cacheprovider tests/test_model.py'
    step metal3_sources     make metal3-sources
    step metal3_model       bash -c 'cd build/metal3/src && python3 -m pytest -q -p no:cacheprovider tests/test_model.py'
    step grade1200_sources  make grade1200-sources
    step lowpower_sources   make lowpower-sources
    step base2_coverage     python3 -m pytest -q -p no:cacheprovider tests/test_spare_coverage.py
    step lef_compare        python3 -m pytest -q -p no:cacheprovider tests/test_lef_compare.py tests/test_check_twins.py
    step lowpower_scripts   python3 -m pytest -q -p no:cacheprovider tests/test_power_split.py tests/test_gate_duty.py \
                                tests/test_gds_repro.py
}

# ---------------------------------------------------------------- function of release 1.0
function_10() {
    step function  signoff run "$CONFIG" --only lock,design,bench,mutants,coverage \
                       --out build/signoff/ci-function -j "$THREADS"
}

# ---------------------------------------------------------------- function of release 1.1
# The patched copy of the sources, with its bench, mutants and coverage
# under the ECO's own configuration.
function_11() {
    step eco1_function  signoff run signoff/mantella_fmu_eco1.toml --only lock,design,bench,mutants,coverage \
                            --out build/signoff/ci-eco1-function -j "$THREADS"
}

# ---------------------------------------------------------------- releases 1.2 and 1.3
# Release 1.2 has the 1.1 function, so its configuration is checked for the
# lock and the design alone. The mutants and coverage of 1.3 were judged at
# its release and run again in make signoff-all, and CI spends that time on
# the grade, whose RTL differs from 1.3 in two lines. The lockstep run
# drives the 1.3 and 2.0 RTL with the same inputs at 0.8333 ns (its two bad
# copies run in make signoff).
function_13() {
    step base2_config        signoff run signoff/mantella_fmu_base2.toml --only lock,design \
                                 --out build/signoff/ci-base2 -j "$THREADS"
    step metal3_function     signoff run signoff/mantella_fmu_metal3.toml --only lock,design,bench \
                                 --out build/signoff/ci-metal3-function -j "$THREADS"
    step grade1200_lockstep  group_make LOCKSTEP_JOBS="$THREADS" LOCKSTEP_THREADS="$THREADS" grade1200-lockstep
}

# ---------------------------------------------------------------- function of releases 2.0 and 3.0
# Release 3.0 has the RTL of 2.0 at the same period, so the grade's run
# judges the function of both, and the configuration of 3.0 is checked for
# the lock and the design alone.
function_20() {
    step grade1200_function  signoff run signoff/mantella_fmu_1200.toml --only lock,design,bench,mutants,coverage \
                                 --out build/signoff/ci-grade1200-function -j "$THREADS"
    step compact_config      signoff run signoff/mantella_fmu_compact.toml --only lock,design \
                                 --out build/signoff/ci-compact -j "$THREADS"
}

# ---------------------------------------------------------------- function of release 3.1
# The 3.1 RTL adds clock gates and moves most registers onto gated clocks,
# so its mutants and coverage are judged on its own sources.
function_31() {
    step lowpower_function  signoff run signoff/mantella_fmu_low_power.toml --only lock,design,bench,mutants,coverage \
                                --out build/signoff/ci-lowpower-function -j "$THREADS"
}

# ---------------------------------------------------------------- flow of release 1.0 through global placement
flow_10() {
    step flow         group_make synth floorplan place picture
    step equivalence  group_make equivalence
    step floorplan    group_make check
    step xcheck       group_make CHECK_THREADS="$THREADS" xcheck
    step scan_shift   group_make CHECK_THREADS="$THREADS" scan-shift
    step twins        group_make twins
    step early        signoff run "$CONFIG" --early build/flow/place/3_place.def \
                          --out build/signoff/ci-early -j "$THREADS"
}

# ---------------------------------------------------------------- flows of releases 2.0 and 3.0 through placement
# The compact build is made from the grade's sources and settings, so the
# two flows run in one group, one after the other.
flow_20() {
    step grade1200_flow     group_make grade1200-place grade1200-equivalence
    step grade1200_spares   group_make grade1200-spare-checks
    step grade1200_early    signoff run signoff/mantella_fmu_1200.toml --early build/grade1200/flow/place/3_place.def \
                                --out build/signoff/ci-grade1200-early -j "$THREADS"
    step compact_flow       group_make compact-place compact-equivalence
    step compact_floorplan  group_make compact-check
    step compact_bumps      group_make compact-bumps-check
    step compact_spares     group_make compact-spare-checks
    step compact_early      signoff run signoff/mantella_fmu_compact.toml --early build/compact/flow/place/3_place.def \
                                --out build/signoff/ci-compact-early -j "$THREADS"
}


# ---------------------------------------------------------------- release 3.1 through placement
# The lockstep run of 3.1 against 2.0 and its gating check, then its flow
# through placement with the proof, the floorplan and band checks and the
# early sign-off run.
lowpower_31() {
    step lowpower_lockstep   group_make LOWPOWER_LOCKSTEP_JOBS="$THREADS" LOWPOWER_LOCKSTEP_THREADS="$THREADS" lowpower-lockstep
    step lowpower_gating     group_make GATING_THREADS="$THREADS" lowpower-gating
    step lowpower_flow       group_make lowpower-place lowpower-equivalence
    step lowpower_floorplan  group_make lowpower-check lowpower-band-placed
    step lowpower_early      signoff run signoff/mantella_fmu_low_power.toml --early build/lowpower/flow/place/3_place.def \
                                 --out build/signoff/ci-lowpower-early -j "$THREADS"
}


# ================================================================ thread split
# The groups run side by side, each at its own fixed thread count. The
# column is chosen by the cores that nproc gives (CI_CORES where CI must
# share the machine), and its counts add up to those cores. Below 8 cores
# the groups run one after another at all of them.
#      group        15  8
SPLIT="
       function_10   2  1
       function_11   2  1
       function_13   1  1
       function_20   2  1
       function_31   3  1
       flow_10       1  1
       flow_20       2  1
       lowpower_31   2  1
"
cores=${CI_CORES:-$(nproc)}
if [ "$cores" -ge 15 ]; then
    column=0
elif [ "$cores" -ge 8 ]; then
    column=1
else
    column=serial
fi


# ================================================================ run
# The sources first, then every group in the background. Each verdict goes
# to its group's summary, and the summaries are printed in a fixed order
# once every group has ended.
summary=$LOGS/groups/sources.txt
sources

groups=()
pids=()
declare -A status
while read -r name counts; do
    [ -n "$name" ] || continue
    if [ "$column" = serial ]; then
        count=$cores
    else
        counts=($counts)
        count=${counts[$column]}
    fi
    printf "threads  %-12s %s\n" "$name" "$count"
    groups+=("$name")
    summary=$LOGS/groups/$name.txt
    : > "$summary"
    ( THREADS=$count; "$name" ) &
    pids+=($!)
    if [ "$column" = serial ]; then
        wait "$!"
        status[$name]=$?
    fi
done <<< "$SPLIT"

for index in "${!groups[@]}"; do
    name=${groups[$index]}
    if [ -z "${status[$name]+set}" ]; then
        wait "${pids[$index]}"
        status[$name]=$?
    fi
done

# ---------------------------------------------------------------- verdicts
report=$LOGS/summary.txt
for name in sources "${groups[@]}"; do
    cat "$LOGS/groups/$name.txt"
    if [ "${status[$name]:-0}" -ne 0 ]; then
        echo "FAIL  $name  (group ended with status ${status[$name]})"
    fi
done > "$report"

echo
cat "$report"
passed=$(grep -c '^pass' "$report")
failed=$(grep -c '^FAIL' "$report")
echo
if [ "$failed" -ne 0 ]; then
    echo "failed: $(grep '^FAIL' "$report" | awk '{ print $2 }' | xargs)"
fi
echo "ci: $passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
