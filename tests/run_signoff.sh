#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh
# Full rebuild, sign-off run and the project's own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
SIGNOFF_THREADS="${SIGNOFF_THREADS:-12}"

# Release 1.3 is built on 1.2, 1.2 on 1.1 and 1.1 on 1.0, so every run
# builds all four, and releases 2.0, 3.0 and 3.1 on the 1.3 sources. Only
# 3.1 is signed off, with its exit criteria, unless --all asks for the
# checks and sign-off of 1.0, 1.1, 1.2, 1.3, 2.0 and 3.0 too.
ALL=0
if [ "${1:-}" = "--all" ]; then
    ALL=1
fi
CONFIG=signoff/mantella_fmu.toml
FLOW=build/flow
LOGS=build/signoff-steps
mkdir -p "$LOGS"

LEF_DIR="$FLOW_HOME/platforms/asap7/lef"
LEFS="$LEF_DIR/asap7_tech_1x_201209.lef $LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef
      $LEF_DIR/asap7sc7p5t_28_SL_1x_220121a.lef $LEF_DIR/asap7sc7p5t_28_R_1x_220121a.lef
      $LEF_DIR/fakeram7_256x256.lef $LEF_DIR/fakeram_256x64.lef $LEF_DIR/fakeram7_256x34.lef"

passed=0
failed=0
failures=()

# The sign-off folders keep their report, timing and logs once a release's
# exit criteria are judged. The rest (about 1.5 GB a release) goes, so that
# six releases fit the disk.
prune() {
    rm -rf "build/signoff/$1"/{drc,gatesim,activity,parasitics,layout,ir,mutants,coverage,power}
}

# The power report and activity of 3.0 stay for the power split of 3.1.
prune_keep_power() {
    rm -rf "build/signoff/$1"/{drc,gatesim,parasitics,layout,ir,mutants,coverage}
    rm -rf "build/signoff/$1"/activity/{obj,flat.sv}
}

# step NAME COMMAND...: runs one step, its log in build/signoff-steps/NAME.log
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


# ================================================================ release 1.0
# ---------------------------------------------------------------- layout to GDS and hand-off views
step flow          make THREADS="$THREADS" eco equivalence picture
if [ "$ALL" -eq 1 ]; then
step handoff       make THREADS="$THREADS" handoff

# ---------------------------------------------------------------- floorplan and outline
step floorplan     make THREADS="$THREADS" check
step routed        python3 flow/check_floorplan.py --def $FLOW/final/mantella_fmu.def \
                       --plan $FLOW/floorplan/floorplan.json --lefs $LEFS --stage routed
step bumps         python3 flow/bump_sources.py --def $FLOW/final/mantella_fmu.def \
                       --out signoff/mantella_fmu.bumps.toml --check

# ---------------------------------------------------------------- clocks and threshold voltages
step clocks        python3 flow/check_clocks.py --summary $FLOW/eco/timing/func_slow_summary.txt \
                       --clock clk hclk --max-insertion 350 --max-skew 80
step slvt          python3 flow/cell_report.py --def $FLOW/final/mantella_fmu.def --lefs $LEFS --slvt-max 32

# ---------------------------------------------------------------- simulations of the routed netlist
step xcheck        make THREADS="$THREADS" xcheck XCHECK_NETLIST=$FLOW/final/mantella_fmu.v CHECK_DIR=build/checks-routed
step scan_shift    make THREADS="$THREADS" scan-shift SCAN_NETLIST=$FLOW/final/mantella_fmu.v CHECK_DIR=build/checks-routed

# ---------------------------------------------------------------- abutment and models
step twins         python3 flow/check_twins.py --lef $FLOW/handoff/mantella_fmu.lef --macro mantella_fmu
# model-check covers the functional and the shift models. With -k every
# corner's verdict is written even where one fails.
step models        make -k THREADS="$THREADS" model-check
step chain         make THREADS="$THREADS" chain-check

# ---------------------------------------------------------------- hold cells and chain stages
step hold_budget   make THREADS="$THREADS" hold-budget
step chain_hops    make THREADS="$THREADS" chain-hops

# ---------------------------------------------------------------- sign-off
# SIGNOFF OPEN exits 0, and only SIGNOFF PASS passes this step.
full_signoff() {
    signoff run "$CONFIG" --out build/signoff/mantella_fmu -j "$SIGNOFF_THREADS" || return 1
    [ "$(python3 -c 'import json; print(json.load(open("build/signoff/mantella_fmu/report.json"))["verdict"])')" = PASS ]
}
step signoff       full_signoff
grep -E '^SIGNOFF ' "$LOGS/signoff.log" | tail -n 1
step hold_offset   make THREADS="$THREADS" hold-offset SIGNOFF_RUN=build/signoff/mantella_fmu

# ---------------------------------------------------------------- exit criteria
MODELS=$FLOW/views/model_check
step criteria      python3 tests/exit_criteria.py --report build/signoff/mantella_fmu/report.json \
                       --twins "$LOGS/twins.log" \
                       --models $MODELS/{ss,tt,ff,shift_ss,shift_tt,shift_ff}_verdict.txt \
                       --chain $FLOW/views/chain_check/{ss,ff}_verdict.txt
cat "$LOGS/criteria.log"
prune mantella_fmu
fi


# ================================================================ release 1.1
# The distance ceiling is made on the routed 1.0 database above. Its build
# lies under build/eco1, and the same checks run on it with its own sign-off
# configuration.
ECO1=build/eco1/flow
ECO1_CONFIG=signoff/mantella_fmu_eco1.toml
ECO1_RTL=$(python3 -c 'import json; print(" ".join("build/eco1/src/" + name for name in json.load(open("design.json"))["files"]))')

# ---------------------------------------------------------------- change, equivalence and views
step eco1_flow         make THREADS="$THREADS" eco1 eco1-equivalence
if [ "$ALL" -eq 1 ]; then
step eco1_handoff      make THREADS="$THREADS" eco1-handoff
step eco1_removed      python3 flow/eco1/removed.py --netlist $FLOW/final/mantella_fmu.v --log $ECO1/eco/eco.log

# ---------------------------------------------------------------- floorplan, clocks and threshold voltages
step eco1_routed       python3 flow/check_floorplan.py --def $ECO1/final/mantella_fmu.def \
                           --plan $FLOW/floorplan/floorplan.json --lefs $LEFS --stage routed
step eco1_bumps        python3 flow/bump_sources.py --def $ECO1/final/mantella_fmu.def \
                           --out signoff/mantella_fmu.bumps.toml --check
step eco1_clocks       python3 flow/check_clocks.py --summary $ECO1/eco/timing/func_slow_summary.txt \
                           --clock clk hclk --max-insertion 350 --max-skew 80
step eco1_slvt         python3 flow/cell_report.py --def $ECO1/final/mantella_fmu.def --lefs $LEFS --slvt-max 32

# ---------------------------------------------------------------- simulations of the changed netlist
step eco1_xcheck       make THREADS="$THREADS" xcheck XCHECK_RTL="$ECO1_RTL" \
                           XCHECK_NETLIST=$ECO1/final/mantella_fmu.v CHECK_DIR=build/eco1/checks-routed
step eco1_scan_shift   make THREADS="$THREADS" scan-shift SCAN_NETLIST=$ECO1/final/mantella_fmu.v \
                           SCAN_STITCH=$ECO1/eco/stitch.txt CHECK_DIR=build/eco1/checks-routed

# ---------------------------------------------------------------- abutment, models and analyses
step eco1_twins        python3 flow/check_twins.py --lef $ECO1/handoff/mantella_fmu.lef --macro mantella_fmu
step eco1_models       make -k THREADS="$THREADS" eco1-model-check
step eco1_chain        make THREADS="$THREADS" eco1-chain-check
step eco1_hold_budget  make THREADS="$THREADS" eco1-hold-budget
step eco1_chain_hops   make THREADS="$THREADS" eco1-chain-hops

# ---------------------------------------------------------------- sign-off of 1.1
eco1_signoff() {
    signoff run "$ECO1_CONFIG" --out build/signoff/mantella_fmu_eco1 -j "$SIGNOFF_THREADS" || return 1
    [ "$(python3 -c 'import json; print(json.load(open("build/signoff/mantella_fmu_eco1/report.json"))["verdict"])')" = PASS ]
}
step eco1_signoff      eco1_signoff
grep -E '^SIGNOFF ' "$LOGS/eco1_signoff.log" | tail -n 1
step eco1_hold_offset  make THREADS="$THREADS" eco1-hold-offset SIGNOFF_RUN=build/signoff/mantella_fmu_eco1

# ---------------------------------------------------------------- exit criteria of 1.1
MODELS=$ECO1/views/model_check
step eco1_criteria     python3 tests/exit_criteria.py --report build/signoff/mantella_fmu_eco1/report.json \
                           --twins "$LOGS/eco1_twins.log" \
                           --models $MODELS/{ss,tt,ff,shift_ss,shift_tt,shift_ff}_verdict.txt \
                           --chain $ECO1/views/chain_check/{ss,ff}_verdict.txt
cat "$LOGS/eco1_criteria.log"
prune mantella_fmu_eco1
fi


# ================================================================ release 1.2
# Spares, decap and the clock leaf are made on the routed 1.1 database
# above. The build lies under build/base2 and is signed off with its own
# configuration, against the synthesis of the 1.1 RTL.
BASE2=build/base2/flow
BASE2_CONFIG=signoff/mantella_fmu_base2.toml

# ---------------------------------------------------------------- change, equivalence and views
step base2_flow        make THREADS="$THREADS" base2 base2-equivalence
if [ "$ALL" -eq 1 ]; then
step base2_coverage    make THREADS="$THREADS" base2-coverage
step base2_handoff     make THREADS="$THREADS" base2-handoff base2-views

# ---------------------------------------------------------------- floorplan, clocks and threshold voltages
step base2_routed      python3 flow/check_floorplan.py --def $BASE2/final/mantella_fmu.def \
                           --plan $FLOW/floorplan/floorplan.json --lefs $LEFS --stage routed
step base2_bumps       python3 flow/bump_sources.py --def $BASE2/final/mantella_fmu.def \
                           --out signoff/mantella_fmu.bumps.toml --check
step base2_clocks      python3 flow/check_clocks.py --summary $BASE2/eco/timing/func_slow_summary.txt \
                           --clock clk hclk --max-insertion 350 --max-skew 80
step base2_slvt        python3 flow/cell_report.py --def $BASE2/final/mantella_fmu.def --lefs $LEFS --slvt-max 32

# ---------------------------------------------------------------- simulations of the changed netlist
step base2_xcheck      make THREADS="$THREADS" xcheck XCHECK_RTL="$ECO1_RTL" \
                           XCHECK_NETLIST=$BASE2/final/mantella_fmu.v CHECK_DIR=build/base2/checks-routed
step base2_scan_shift  make THREADS="$THREADS" scan-shift SCAN_NETLIST=$BASE2/final/mantella_fmu.v \
                           SCAN_STITCH=$BASE2/eco/stitch.txt CHECK_DIR=build/base2/checks-routed

# ---------------------------------------------------------------- abutment, models and analyses
step base2_twins       python3 flow/check_twins.py --lef $BASE2/handoff/mantella_fmu.lef --macro mantella_fmu
step base2_models      make -k THREADS="$THREADS" base2-model-check
step base2_chain       make THREADS="$THREADS" base2-chain-check
step base2_hold_budget make THREADS="$THREADS" base2-hold-budget
step base2_chain_hops  make THREADS="$THREADS" base2-chain-hops

# ---------------------------------------------------------------- sign-off of 1.2
base2_signoff() {
    signoff run "$BASE2_CONFIG" --out build/signoff/mantella_fmu_base2 -j "$SIGNOFF_THREADS" || return 1
    [ "$(python3 -c 'import json; print(json.load(open("build/signoff/mantella_fmu_base2/report.json"))["verdict"])')" = PASS ]
}
step base2_signoff     base2_signoff
grep -E '^SIGNOFF ' "$LOGS/base2_signoff.log" | tail -n 1
step base2_hold_offset make THREADS="$THREADS" base2-hold-offset SIGNOFF_RUN=build/signoff/mantella_fmu_base2

# ---------------------------------------------------------------- exit criteria of 1.2
MODELS=$BASE2/views/model_check
step base2_criteria    python3 tests/exit_criteria.py --report build/signoff/mantella_fmu_base2/report.json \
                           --twins "$LOGS/base2_twins.log" \
                           --models $MODELS/{ss,tt,ff,shift_ss,shift_tt,shift_ff}_verdict.txt \
                           --chain $BASE2/views/chain_check/{ss,ff}_verdict.txt
cat "$LOGS/base2_criteria.log"
prune mantella_fmu_base2
fi


# ================================================================ release 1.3
# The single-candidate reject is a metal-only change of the routed 1.2
# database above, with the 1.3 RTL. The build lies under build/metal3 and is
# signed off with its own configuration, against the synthesis of the 1.3
# RTL.
METAL3=build/metal3/flow
METAL3_CONFIG=signoff/mantella_fmu_metal3.toml
METAL3_RTL=$(python3 -c 'import json; print(" ".join("build/metal3/src/" + name for name in json.load(open("design.json"))["files"]))')

# ---------------------------------------------------------------- change, equivalence and views
step metal3_flow        make THREADS="$THREADS" metal3 metal3-equivalence
if [ "$ALL" -eq 1 ]; then
step metal3_fault       make THREADS="$THREADS" metal3-equivalence-fault
step metal3_coverage    make THREADS="$THREADS" metal3-coverage
step metal3_handoff     make THREADS="$THREADS" metal3-handoff metal3-views

# ---------------------------------------------------------------- floorplan, clocks and threshold voltages
step metal3_routed      python3 flow/check_floorplan.py --def $METAL3/final/mantella_fmu.def \
                            --plan $FLOW/floorplan/floorplan.json --lefs $LEFS --stage routed
step metal3_bumps       python3 flow/bump_sources.py --def $METAL3/final/mantella_fmu.def \
                            --out signoff/mantella_fmu.bumps.toml --check
step metal3_clocks      python3 flow/check_clocks.py --summary $METAL3/eco/timing/func_slow_summary.txt \
                            --clock clk hclk --max-insertion 350 --max-skew 80
step metal3_slvt        python3 flow/cell_report.py --def $METAL3/final/mantella_fmu.def --lefs $LEFS --slvt-max 32

# ---------------------------------------------------------------- simulations of the changed netlist
step metal3_xcheck      make THREADS="$THREADS" xcheck XCHECK_RTL="$METAL3_RTL" \
                            XCHECK_NETLIST=$METAL3/final/mantella_fmu.v CHECK_DIR=build/metal3/checks-routed
step metal3_scan_shift  make THREADS="$THREADS" scan-shift SCAN_NETLIST=$METAL3/final/mantella_fmu.v \
                            SCAN_STITCH=$METAL3/eco/stitch.txt CHECK_DIR=build/metal3/checks-routed

# ---------------------------------------------------------------- abutment, models and analyses
step metal3_twins       python3 flow/check_twins.py --lef $METAL3/handoff/mantella_fmu.lef --macro mantella_fmu
step metal3_models      make -k THREADS="$THREADS" metal3-model-check
step metal3_chain       make THREADS="$THREADS" metal3-chain-check
step metal3_hold_budget make THREADS="$THREADS" metal3-hold-budget
step metal3_chain_hops  make THREADS="$THREADS" metal3-chain-hops

# ---------------------------------------------------------------- sign-off of 1.3
metal3_signoff() {
    signoff run "$METAL3_CONFIG" --out build/signoff/mantella_fmu_metal3 -j "$SIGNOFF_THREADS" || return 1
    [ "$(python3 -c 'import json; print(json.load(open("build/signoff/mantella_fmu_metal3/report.json"))["verdict"])')" = PASS ]
}
step metal3_signoff     metal3_signoff
grep -E '^SIGNOFF ' "$LOGS/metal3_signoff.log" | tail -n 1
step metal3_hold_offset make THREADS="$THREADS" metal3-hold-offset SIGNOFF_RUN=build/signoff/mantella_fmu_metal3

# ---------------------------------------------------------------- exit criteria of 1.3
MODELS=$METAL3/views/model_check
step metal3_criteria    python3 tests/exit_criteria.py --report build/signoff/mantella_fmu_metal3/report.json \
                            --twins "$LOGS/metal3_twins.log" \
                            --models $MODELS/{ss,tt,ff,shift_ss,shift_tt,shift_ff}_verdict.txt \
                            --chain $METAL3/views/chain_check/{ss,ff}_verdict.txt
cat "$LOGS/metal3_criteria.log"
prune mantella_fmu_metal3
fi


# ================================================================ release 2.0
# The 1.2 GHz grade is a new base of the 1.3 sources at 0.8333 ns. Its build
# lies under build/grade1200/flow and is signed off with its own
# configuration and limits.
GRADE=build/grade1200/flow
GRADE_CONFIG=signoff/mantella_fmu_1200.toml
GRADE_RTL=$(python3 -c 'import json; print(" ".join("build/grade1200/src/" + name for name in json.load(open("design.json"))["files"]))')

# ---------------------------------------------------------------- layout, equivalence, spares and views
step grade_flow         make THREADS="$THREADS" grade1200 grade1200-final-equivalence grade1200-layout-picture
if [ "$ALL" -eq 1 ]; then
step grade_classes      make THREADS="$THREADS" grade1200-classes
step grade_spares       make THREADS="$THREADS" grade1200-spare-checks
step grade_handoff      make THREADS="$THREADS" grade1200-views
step grade_lef          make THREADS="$THREADS" grade1200-lef-compare

# ---------------------------------------------------------------- ports against 1.3 and the changed lines
step grade_lockstep     make THREADS="$THREADS" grade1200-lockstep grade1200-lockstep-bad
step grade_mutants      make THREADS="$THREADS" grade1200-mutants

# ---------------------------------------------------------------- floorplan, clocks and threshold voltages
step grade_routed       python3 flow/check_floorplan.py --def $GRADE/final/mantella_fmu.def \
                            --plan $GRADE/floorplan/floorplan.json --lefs $LEFS --stage routed
step grade_bumps        python3 flow/bump_sources.py --def $GRADE/final/mantella_fmu.def \
                            --out signoff/mantella_fmu.bumps.toml --check
step grade_clocks       python3 flow/check_clocks.py --summary $GRADE/eco/timing/func_slow_summary.txt \
                            --clock clk hclk --max-insertion 350 --max-skew 80
step grade_slvt         python3 flow/cell_report.py --def $GRADE/final/mantella_fmu.def --lefs $LEFS --slvt-max 32

# ---------------------------------------------------------------- simulations of the routed netlist
step grade_xcheck       make THREADS="$THREADS" xcheck XCHECK_RTL="$GRADE_RTL" \
                            XCHECK_NETLIST=$GRADE/final/mantella_fmu.v CHECK_DIR=build/grade1200/checks-routed
step grade_scan_shift   make THREADS="$THREADS" scan-shift SCAN_NETLIST=$GRADE/final/mantella_fmu.v \
                            SCAN_STITCH=$GRADE/spares/stitch.txt CHECK_DIR=build/grade1200/checks-routed

# ---------------------------------------------------------------- abutment, models and analyses
step grade_twins        python3 flow/check_twins.py --lef $GRADE/handoff/mantella_fmu.lef --macro mantella_fmu
step grade_models       make -k THREADS="$THREADS" grade1200-model-check
step grade_chain        make THREADS="$THREADS" grade1200-chain-check
step grade_hold_budget  make THREADS="$THREADS" grade1200-hold-budget
step grade_chain_hops   make THREADS="$THREADS" grade1200-chain-hops

# ---------------------------------------------------------------- sign-off of 2.0
grade_signoff() {
    signoff run "$GRADE_CONFIG" --out build/signoff/mantella_fmu_1200 -j "$SIGNOFF_THREADS" || return 1
    [ "$(python3 -c 'import json; print(json.load(open("build/signoff/mantella_fmu_1200/report.json"))["verdict"])')" = PASS ]
}
step grade_signoff      grade_signoff
grep -E '^SIGNOFF ' "$LOGS/grade_signoff.log" | tail -n 1
step grade_hold_offset  make THREADS="$THREADS" grade1200-hold-offset SIGNOFF_RUN=build/signoff/mantella_fmu_1200

# ---------------------------------------------------------------- exit criteria of 2.0
MODELS=$GRADE/views/model_check
step grade_criteria     python3 tests/exit_criteria.py --report build/signoff/mantella_fmu_1200/report.json \
                            --twins "$LOGS/grade_twins.log" \
                            --models $MODELS/{ss,tt,ff,shift_ss,shift_tt,shift_ff}_verdict.txt \
                            --chain $GRADE/views/chain_check/{ss,ff}_verdict.txt
cat "$LOGS/grade_criteria.log"
prune mantella_fmu_1200
fi


# ================================================================ release 3.0
# The compact derivative is the grade's RTL at 0.8333 ns in its own 2:1
# outline. Its build lies under build/compact/flow and is signed off with
# its own configuration, limits and bump map. The lockstep run and the
# changed-line mutants of 2.0 hold for its RTL, which is the grade's.
if [ "$ALL" -eq 1 ]; then
COMPACT=build/compact/flow
COMPACT_CONFIG=signoff/mantella_fmu_compact.toml

# ---------------------------------------------------------------- layout, equivalence, spares and views
step compact_flow        make THREADS="$THREADS" compact compact-final-equivalence compact-layout-picture
step compact_classes     make THREADS="$THREADS" compact-classes
step compact_spares      make THREADS="$THREADS" compact-spare-checks
step compact_handoff     make THREADS="$THREADS" compact-views
step compact_lef         make THREADS="$THREADS" compact-lef-compare compact-twins

# ---------------------------------------------------------------- floorplan, bumps, clocks and threshold voltages
step compact_floorplan   make THREADS="$THREADS" compact-check compact-check-bad
step compact_routed      python3 flow/check_floorplan.py --def $COMPACT/final/mantella_fmu.def \
                             --plan $COMPACT/floorplan/floorplan.json --lefs $LEFS --stage routed
step compact_bumps       make THREADS="$THREADS" compact-bumps-check
step compact_feed        python3 flow/compact/bumps.py --def $COMPACT/final/mantella_fmu.def \
                             --out signoff/mantella_fmu_compact.bumps.toml --check
step compact_clocks      python3 flow/check_clocks.py --summary $COMPACT/eco/timing/func_slow_summary.txt \
                             --clock clk hclk --max-insertion 350 --max-skew 80
step compact_slvt        python3 flow/cell_report.py --def $COMPACT/final/mantella_fmu.def --lefs $LEFS --slvt-max 32

# ---------------------------------------------------------------- simulations of the routed netlist
step compact_xcheck      make THREADS="$THREADS" xcheck XCHECK_RTL="$GRADE_RTL" \
                             XCHECK_NETLIST=$COMPACT/final/mantella_fmu.v CHECK_DIR=build/compact/checks-routed
step compact_scan_shift  make THREADS="$THREADS" scan-shift SCAN_NETLIST=$COMPACT/final/mantella_fmu.v \
                             SCAN_STITCH=$COMPACT/spares/stitch.txt CHECK_DIR=build/compact/checks-routed

# ---------------------------------------------------------------- abutment, models and analyses
step compact_twins       python3 flow/check_twins.py --lef $COMPACT/handoff/mantella_fmu.lef --macro mantella_fmu
step compact_models      make -k THREADS="$THREADS" compact-model-check
step compact_chain       make THREADS="$THREADS" compact-chain-check
step compact_hold_budget make THREADS="$THREADS" compact-hold-budget
step compact_chain_hops  make THREADS="$THREADS" compact-chain-hops

# ---------------------------------------------------------------- sign-off of 3.0
compact_signoff() {
    signoff run "$COMPACT_CONFIG" --out build/signoff/mantella_fmu_compact -j "$SIGNOFF_THREADS" || return 1
    [ "$(python3 -c 'import json; print(json.load(open("build/signoff/mantella_fmu_compact/report.json"))["verdict"])')" = PASS ]
}
step compact_signoff     compact_signoff
grep -E '^SIGNOFF ' "$LOGS/compact_signoff.log" | tail -n 1
step compact_hold_offset make THREADS="$THREADS" compact-hold-offset SIGNOFF_RUN=build/signoff/mantella_fmu_compact

# ---------------------------------------------------------------- exit criteria of 3.0
MODELS=$COMPACT/views/model_check
step compact_criteria    python3 tests/exit_criteria.py --report build/signoff/mantella_fmu_compact/report.json \
                             --twins "$LOGS/compact_twins.log" \
                             --models $MODELS/{ss,tt,ff,shift_ss,shift_tt,shift_ff}_verdict.txt \
                             --chain $COMPACT/views/chain_check/{ss,ff}_verdict.txt
cat "$LOGS/compact_criteria.log"
prune_keep_power mantella_fmu_compact
fi


# ================================================================ release 3.1
# The low-power release is the grade's RTL with register clock gates, in
# the outline, pins, grid and bump map of 3.0. Its build lies under
# build/lowpower/flow. Its RTL is compared with 2.0's cycle by cycle, its
# gates are held to their open shares, and its power is split beside that
# of 3.0 when a sign-off run of 3.0 is at hand.
LOWPOWER=build/lowpower/flow
LOWPOWER_CONFIG=signoff/mantella_fmu_low_power.toml
# The list comes from the committed design description, since the 3.1
# sources are made only by the steps below.
LOWPOWER_RTL=$(python3 -c 'import json; print(" ".join("build/lowpower/src/" + name for name in json.load(open("design.json"))["files"]))')

# ---------------------------------------------------------------- function
# The sign-off run holds the outline and pins to the routed 3.0 layout,
# which make builds here if a run without --all has not.
step lowpower_base       make THREADS="$THREADS" compact
step lowpower_lockstep   make THREADS="$THREADS" lowpower-lockstep lowpower-lockstep-bad
step lowpower_gating     make THREADS="$THREADS" lowpower-gating lowpower-gating-bad
step lowpower_mutants    make THREADS="$THREADS" lowpower-mutants
step lowpower_hold_check make THREADS="$THREADS" lowpower-eco-hold-check lowpower-eco-hold-check-bad

# ---------------------------------------------------------------- layout, equivalence, spares and views
step lowpower_flow       make THREADS="$THREADS" lowpower lowpower-final-equivalence lowpower-layout-picture
step lowpower_spares     make THREADS="$THREADS" lowpower-spare-checks
step lowpower_handoff    make THREADS="$THREADS" lowpower-views
step lowpower_lef        make THREADS="$THREADS" lowpower-lef-compare lowpower-lef-compare-bad lowpower-twins
step lowpower_floorplan  make THREADS="$THREADS" lowpower-check lowpower-band-bad
step lowpower_clocks     python3 flow/check_clocks.py --summary $LOWPOWER/eco/timing/func_slow_summary.txt \
                             --clock clk hclk --max-insertion 350 --max-skew 80
step lowpower_slvt       python3 flow/cell_report.py --def $LOWPOWER/final/mantella_fmu.def --lefs $LEFS --slvt-max 32

# ---------------------------------------------------------------- simulations of the routed netlist
step lowpower_xcheck     make THREADS="$THREADS" xcheck XCHECK_RTL="$LOWPOWER_RTL" \
                             XCHECK_NETLIST=$LOWPOWER/final/mantella_fmu.v CHECK_DIR=build/lowpower/checks-routed
step lowpower_scan_shift make THREADS="$THREADS" scan-shift SCAN_NETLIST=$LOWPOWER/final/mantella_fmu.v \
                             SCAN_STITCH=$LOWPOWER/spares/stitch.txt CHECK_DIR=build/lowpower/checks-routed

# ---------------------------------------------------------------- abutment, models and analyses
step lowpower_twins      python3 flow/check_twins.py --lef $LOWPOWER/handoff/mantella_fmu.lef --macro mantella_fmu
step lowpower_models     make -k THREADS="$THREADS" lowpower-model-check
step lowpower_chain      make THREADS="$THREADS" lowpower-chain-check
step lowpower_hold_budget make THREADS="$THREADS" lowpower-hold-budget
step lowpower_chain_hops make THREADS="$THREADS" lowpower-chain-hops

# ---------------------------------------------------------------- sign-off of 3.1
lowpower_signoff() {
    signoff run "$LOWPOWER_CONFIG" --out build/signoff/mantella_fmu_low_power -j "$SIGNOFF_THREADS" || return 1
    [ "$(python3 -c 'import json; print(json.load(open("build/signoff/mantella_fmu_low_power/report.json"))["verdict"])')" = PASS ]
}
step lowpower_signoff    lowpower_signoff
grep -E '^SIGNOFF ' "$LOGS/lowpower_signoff.log" | tail -n 1
step lowpower_hold_offset make THREADS="$THREADS" lowpower-hold-offset SIGNOFF_RUN=build/signoff/mantella_fmu_low_power
if [ -f build/signoff/mantella_fmu_compact/power/instances.tsv ]; then
step lowpower_power      python3 flow/lowpower/power_split.py build/signoff/mantella_fmu_compact \
                             --compare build/signoff/mantella_fmu_low_power --labels 3.0 3.1 --views-internal-mw 25.859 --clock-slew-ps 10 \
                             --text build/lowpower/power/split_3.0_3.1.txt --json build/lowpower/power/split_3.0_3.1.json
else
step lowpower_power      python3 flow/lowpower/power_split.py build/signoff/mantella_fmu_low_power --views-internal-mw 25.859 --clock-slew-ps 10 \
                             --text build/lowpower/power/split_3.1.txt --json build/lowpower/power/split_3.1.json
fi
tail -n 30 "$LOGS/lowpower_power.log"

# ---------------------------------------------------------------- exit criteria of 3.1
MODELS=$LOWPOWER/views/model_check
step lowpower_criteria   python3 tests/exit_criteria.py --report build/signoff/mantella_fmu_low_power/report.json \
                             --twins "$LOGS/lowpower_twins.log" \
                             --models $MODELS/{ss,tt,ff,shift_ss,shift_tt,shift_ff}_verdict.txt \
                             --chain $LOWPOWER/views/chain_check/{ss,ff}_verdict.txt
cat "$LOGS/lowpower_criteria.log"


# ================================================================ testbench at other core clock periods
# The testbenches of 1.0, 1.1 and 1.3 as the sign-off command runs them, at
# the periods of 1.0667 GHz, 1.2 GHz and 0.8 GHz.
if [ "$ALL" -eq 1 ]; then
step bench_periods      python3 tests/bench_periods.py --config "$CONFIG" "$ECO1_CONFIG" "$METAL3_CONFIG" \
                            --period 0.9375 0.8333 1.25 --out build/periods --threads 4 --jobs 3
tail -n 10 "$LOGS/bench_periods.log"
rm -rf build/periods
fi

du -sh build/ 2>/dev/null | sed 's/^/build space at the end: /'

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "signoff steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
