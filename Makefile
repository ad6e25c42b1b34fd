# ============================================================================
# Makefile
# Implementation flow of mantella_fmu
# ============================================================================

include flow/config.mk
include tools/tools.mk
include tools/sim.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build/flow
SDC_DIR     ?= constraints
PYTHON      ?= python3

.PHONY: ci all synth floorplan place cts route finish gds eco equivalence picture check handoff signoff signoff-all clean clean-synth \
        clean-floorplan clean-place clean-cts clean-route clean-finish clean-eco clean-equivalence FORCE
.DELETE_ON_ERROR:

all: place equivalence picture check

# every check that runs on a landing
ci:
	tests/run_ci.sh

# ---------------------------------------------------------------- content stamps
# A stage reruns only when the content of one of its inputs changes. Each
# stamp holds one digest of its input files and settings, and it is written
# again only when that digest changes, so its date moves only then.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' '$(strip $(3))'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# $(call run,LOG,COMMAND) runs a stage with its log and elapsed time.
define run
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); \
	if $(2) > $(1) 2>&1; then \
	    echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(1); \
	else \
	    tail -n 30 $(1); echo "failed, see $(1)"; exit 1; \
	fi
endef

# ---------------------------------------------------------------- synthesis
SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_STAMP   = $(SYNTH_DIR)/inputs.sha256

$(SYNTH_STAMP): FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: give RTL_FILES or add rtl/*.sv"; exit 1; }
	$(call stamp,$@,$(RTL_FILES) $(SYNTHESIS_SCRIPT) $(SYNTH_SDC),\
	    $(SYNTHESIS_VERSION) $(LANES) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SLOW_LIBS) $(MACRO_LIBS))

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@rm -rf $(SYNTH_DIR)/stages
	$(call run,$(SYNTH_DIR)/synth.log,env SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(DESIGN) $(SYNTHESIS))
	$(PYTHON) flow/cell_report.py --netlist $@ --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	    --slvt-max $(SLVT_MAX_PCT) | tee $(SYNTH_DIR)/cell_report.txt

synth: $(SYNTH_NETLIST)

# ---------------------------------------------------------------- floorplan
FLOORPLAN_DIR   = $(BUILD)/floorplan
FLOORPLAN_DB    = $(FLOORPLAN_DIR)/2_floorplan.odb
FLOORPLAN_DEF   = $(FLOORPLAN_DIR)/2_floorplan.def
FLOORPLAN_STAMP = $(FLOORPLAN_DIR)/inputs.sha256
FLOORPLAN_PLAN   ?= flow/floorplan.py
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_FILES   = tools/stage.tcl $(FLOORPLAN_PLAN) flow/floorplan.tcl flow/views.tcl flow/pdn.tcl flow/scan_swap.tcl \
                    $(FLOORPLAN_PINS_LIKE) $(filter-out flow/floorplan.tcl,$(FLOORPLAN_SCRIPT))
FLOORPLAN_VARS  = $(LAYOUT_VERSION) $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(BANK_CHANNEL) \
                  $(CENTRE_GAP) $(GATE_MACROS_X) $(GATE_CHANNEL) $(TRACKER_CHANNEL) $(MACRO_HALO) \
                  $(TAP_DISTANCE) $(CHAIN_PIN_LAYERS) $(WINDOW_PIN_LAYERS) $(CHAIN_PIN_PITCH) $(WINDOW_PIN_PITCH) $(PIN_LENGTH) \
                  $(SOUTH_WINDOW_X) $(NORTH_WINDOW_X) $(PDN_M5) $(PDN_M6) $(PDN_M7) $(PDN_M8) \
                  $(PDN_M9) $(PDN_PIN_LAYER) $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
                  $(FLOORPLAN_EXTRA_VARS)

$(FLOORPLAN_STAMP): $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(FLOORPLAN_FILES) $(SYNTH_SDC) $(LAYOUT_SDC),$(FLOORPLAN_VARS))

$(FLOORPLAN_DB): $(FLOORPLAN_STAMP)
	$(PYTHON) $(FLOORPLAN_PLAN) --netlist $(SYNTH_NETLIST) --out $(FLOORPLAN_DIR) \
	    $(if $(FLOORPLAN_PINS_LIKE),--pins-like $(FLOORPLAN_PINS_LIKE)) | tee $(FLOORPLAN_DIR)/plan.txt
	$(call run,$(FLOORPLAN_DIR)/floorplan.log,env STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_NETLIST) \
	    $(call layout,$(FLOORPLAN_SCRIPT)))

floorplan: $(FLOORPLAN_DB)

# ---------------------------------------------------------------- placement
PLACE_DIR     = $(BUILD)/place
PLACE_DB      = $(PLACE_DIR)/3_place.odb
PLACE_DEF     = $(PLACE_DIR)/3_place.def
PLACE_NETLIST = $(PLACE_DIR)/3_place.v
PLACE_STAMP   = $(PLACE_DIR)/inputs.sha256
PLACE_FILES   = tools/stage.tcl flow/place.tcl flow/views.tcl flow/scan_stitch.tcl
PLACE_VARS    = $(LAYOUT_VERSION) $(PLACE_DENSITY) $(SCAN_CHAINS) $(SCAN_MAX_LENGTH) $(SCAN_FABRIC_CHAIN) \
                $(SCAN_FABRIC_CLOCK) $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(PLACE_STAMP): $(FLOORPLAN_DB) FORCE
	$(call stamp,$@,$(FLOORPLAN_DEF) $(PLACE_FILES) $(SYNTH_SDC) $(LAYOUT_SDC),$(PLACE_VARS))

$(PLACE_DB): $(PLACE_STAMP)
	$(call run,$(PLACE_DIR)/place.log,env STAGE_DIR=$(PLACE_DIR) INPUT_DB=$(FLOORPLAN_DB) \
	    $(call layout,flow/place.tcl))
	$(PYTHON) flow/cell_report.py --def $(PLACE_DEF) --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	    --slvt-max $(SLVT_MAX_PCT) | tee $(PLACE_DIR)/cell_report.txt

place: $(PLACE_DB)

# ---------------------------------------------------------------- timing reports
# $(call timing,DB,FOLDER,PARASITICS) reports setup, hold and the clock
# arrivals of both modes at each corner into FOLDER/timing, one session each.
define timing_run
	$(call run,$(2)/timing/$(4)_$(5).log,env INPUT_DB=$(1) REPORT_DIR=$(2)/timing MODE=$(4) \
	    MODE_SDC=$(SDC_DIR)/$(4).sdc CORNER=$(5) PARASITICS=$(3) $(call layout,flow/timing.tcl))

endef
define timing
	$(foreach mode,func shift,$(foreach corner,$(CTS_CORNERS),$(call timing_run,$(1),$(2),$(3),$(mode),$(corner))))
	@cat $(2)/timing/*_summary.txt
endef

# ---------------------------------------------------------------- fast SRAM views
# The timer takes each library name once, so the SRAMs' single view is read
# at the fast corner from a copy under a library name of its own.
VIEW_DIR        = $(BUILD)/views
FAST_MACRO_LIBS = $(foreach macro,$(MACROS),$(VIEW_DIR)/$(macro)_fast.lib)
export FAST_MACRO_LIBS

$(VIEW_DIR)/%_fast.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed '1s/^library(\(.*\))/library(\1_fast)/' $< > $@

# ---------------------------------------------------------------- clock tree
CTS_DIR   = $(BUILD)/cts
CTS_DB    = $(CTS_DIR)/4_cts.odb
CTS_DEF   = $(CTS_DIR)/4_cts.def
CTS_STAMP = $(CTS_DIR)/inputs.sha256
CTS_SCRIPT ?= flow/cts.tcl
CTS_FILES = tools/stage.tcl $(CTS_SCRIPT) flow/clock_trunk.tcl flow/scan_reorder.tcl flow/views.tcl flow/timing.tcl \
            $(SDC_DIR)/shift.sdc
CTS_VARS  = $(LAYOUT_VERSION) $(CTS_CORNERS) $(CTS_MAX_SKEW) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_TRUNK_BUFFER) \
            $(SRAM_CLOCK_BUFFER) $(SRAM_CLOCK_LEVELS) $(SRAM_CLOCK_REACH) $(SRAM_CLOCK_DELAY) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_OPTIONS) $(HOLD_BUFFERS) $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# A build with a stage between placement and the tree names its database
# in CTS_INPUT_DB and CTS_INPUT_DEF.
CTS_INPUT_DB  ?= $(PLACE_DB)
CTS_INPUT_DEF ?= $(PLACE_DEF)

$(CTS_STAMP): $(CTS_INPUT_DB) FORCE
	$(call stamp,$@,$(CTS_INPUT_DEF) $(CTS_FILES) $(SYNTH_SDC) $(LAYOUT_SDC),$(CTS_VARS))

$(CTS_DB): $(CTS_STAMP) $(FAST_MACRO_LIBS)
	$(call run,$(CTS_DIR)/cts.log,env STAGE_DIR=$(CTS_DIR) INPUT_DB=$(CTS_INPUT_DB) CORNERS="$(CTS_CORNERS)" \
	    $(call layout,$(CTS_SCRIPT)))
	$(call timing,$@,$(CTS_DIR),placement)
	$(PYTHON) flow/cell_report.py --def $(CTS_DEF) --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	    --slvt-max $(SLVT_MAX_PCT) | tee $(CTS_DIR)/cell_report.txt

cts: $(CTS_DB)

# ---------------------------------------------------------------- routing
ROUTE_DIR   = $(BUILD)/route
ROUTE_DB    = $(ROUTE_DIR)/5_route.odb
ROUTE_DEF   = $(ROUTE_DIR)/5_route.def
ROUTE_STAMP = $(ROUTE_DIR)/inputs.sha256
ROUTE_FILES = tools/stage.tcl flow/route.tcl flow/views.tcl flow/timing.tcl $(SDC_DIR)/shift.sdc
ROUTE_VARS  = $(LAYOUT_VERSION) $(CTS_CORNERS) $(ROUTE_ADJUSTMENTS) $(ROUTE_ITERATIONS) $(ANTENNA_DIODE) \
              $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_OPTIONS) $(HOLD_BUFFERS) $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(ROUTE_STAMP): $(CTS_DB) FORCE
	$(call stamp,$@,$(CTS_DEF) $(ROUTE_FILES) $(SYNTH_SDC) $(LAYOUT_SDC),$(ROUTE_VARS))

$(ROUTE_DB): $(ROUTE_STAMP) $(FAST_MACRO_LIBS)
	$(call run,$(ROUTE_DIR)/route.log,env STAGE_DIR=$(ROUTE_DIR) INPUT_DB=$(CTS_DB) CORNERS="$(CTS_CORNERS)" \
	    $(call layout,flow/route.tcl))
	$(call timing,$@,$(ROUTE_DIR),extracted)
	$(PYTHON) flow/cell_report.py --def $(ROUTE_DEF) --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	    --slvt-max $(SLVT_MAX_PCT) | tee $(ROUTE_DIR)/cell_report.txt
	$(call run,$(ROUTE_DIR)/picture.log,env DEF=$(ROUTE_DEF) IMAGE=$(ROUTE_DIR)/5_route.png $(VIEWER) flow/picture.tcl)

route: $(ROUTE_DB)

# ---------------------------------------------------------------- finishing
# Fill cells go in on the routed layout. The GDS takes the kit's cell
# layouts. The kit has no layout of its SRAMs, and their cells stay empty
# placeholders (GDS_MACRO_CELLS).
FINISH_DIR   = $(BUILD)/finish
FINISH_DB    = $(FINISH_DIR)/6_final.odb
FINISH_DEF   = $(FINISH_DIR)/6_final.def
FINISH_GDS   = $(FINISH_DIR)/6_final.gds
FINISH_STAMP = $(FINISH_DIR)/inputs.sha256
FINISH_FILES = tools/stage.tcl flow/finish.tcl flow/views.tcl flow/gds_merge.py
FINISH_VARS  = $(LAYOUT_VERSION) $(FILL_CELLS) $(CELL_GDS) $(GDS_LAYERS) $(GDS_MACRO_CELLS) $(DONT_USE)

$(FINISH_STAMP): $(ROUTE_DB) FORCE
	$(call stamp,$@,$(ROUTE_DEF) $(FINISH_FILES),$(FINISH_VARS))

$(FINISH_DB): $(FINISH_STAMP)
	$(call run,$(FINISH_DIR)/finish.log,env STAGE_DIR=$(FINISH_DIR) INPUT_DB=$(ROUTE_DB) $(call layout,flow/finish.tcl))

$(FINISH_GDS): $(FINISH_DB)
	$(call run,$(FINISH_DIR)/gds.log,$(PYTHON_EXE) flow/gds_merge.py --def $(FINISH_DEF) --layers $(GDS_LAYERS) \
	    --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --macro-cells $(GDS_MACRO_CELLS) \
	    --top $(DESIGN) --out $@)

finish: $(FINISH_DB)
gds: $(FINISH_GDS)

# ---------------------------------------------------------------- ECO
# The ECO is a script on the routed and filled database. Its result, with
# its own GDS, is the database that the views are written from. A build
# that names ECO_FAST_HOLD_SCRIPT times hold again at FF alone after the
# ECO and pads what is left under ECO_FAST_HOLD_MARGIN.
ECO_DIR   = $(BUILD)/eco
ECO_DB    = $(ECO_DIR)/7_eco.odb
ECO_DEF   = $(ECO_DIR)/7_eco.def
ECO_GDS   = $(ECO_DIR)/7_eco.gds
ECO_NETLIST = $(ECO_DIR)/7_eco.v
ECO_STAMP = $(ECO_DIR)/inputs.sha256
ECO_SCRIPT ?= flow/eco.tcl
ECO_FILES = tools/stage.tcl $(ECO_SCRIPT) flow/views.tcl flow/timing.tcl flow/gds_merge.py constraints/shift.sdc \
            $(ECO_FAST_HOLD_SCRIPT) $(if $(ECO_FAST_HOLD_SCRIPT),$(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc)
ECO_VARS  = $(LAYOUT_VERSION) $(CTS_CORNERS) $(HOLD_BUFFERS) $(ECO_HOLD_MARGIN) $(ECO_HOLD_OPTIONS) $(FILL_CELLS) $(CELL_GDS) $(GDS_LAYERS) \
            $(GDS_MACRO_CELLS) $(DONT_USE) \
            $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ECO_SETUP_MARGIN) $(ECO_FAST_HOLD_MARGIN)

define eco_fast_hold
	$(call run,$(ECO_DIR)/eco_hold_$(1).log,env STAGE_DIR=$(ECO_DIR) INPUT_DB=$(ECO_DB) CORNER=fast \
	    MODE_SDC=$(SDC_DIR)/$(1).sdc ECO_FAST_HOLD_MARGIN=$(ECO_FAST_HOLD_MARGIN) $(call layout,$(ECO_FAST_HOLD_SCRIPT)))

endef

$(ECO_STAMP): $(FINISH_DB) FORCE
	$(call stamp,$@,$(FINISH_DEF) $(ECO_FILES) $(SYNTH_SDC) $(LAYOUT_SDC),$(ECO_VARS))

$(ECO_DB): $(ECO_STAMP) $(FAST_MACRO_LIBS)
	$(call run,$(ECO_DIR)/eco.log,env STAGE_DIR=$(ECO_DIR) INPUT_DB=$(FINISH_DB) CORNERS="$(CTS_CORNERS)" \
	    $(call layout,$(ECO_SCRIPT)))
	$(foreach mode,$(if $(ECO_FAST_HOLD_SCRIPT),func shift),$(call eco_fast_hold,$(mode)))
	$(call timing,$@,$(ECO_DIR),extracted)

$(ECO_GDS): $(ECO_DB)
	$(call run,$(ECO_DIR)/gds.log,$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_DEF) --layers $(GDS_LAYERS) \
	    --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --macro-cells $(GDS_MACRO_CELLS) \
	    --top $(DESIGN) --out $@)

# ---------------------------------------------------------------- final layout
# Sign-off and the hand-off views read the ECO's layout under the design's
# name.
FINAL_DIR = $(BUILD)/final
FINAL_DEF = $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN).gds
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN).v

$(FINAL_GDS): $(ECO_GDS)
	@mkdir -p $(FINAL_DIR)
	cp $(ECO_DEF) $(FINAL_DEF)
	cp $(ECO_NETLIST) $(FINAL_NETLIST)
	cp $(ECO_GDS) $(FINAL_GDS)

eco: $(FINAL_GDS)

# ---------------------------------------------------------------- equivalence
# The equivalence checker proves the placed netlist, scan chains stitched,
# equal to the RTL with scan_en and test_mode held at 0. The scan outputs
# come off both sides, since the RTL ties them to 0. The hints are the inner
# stages that synthesis writes beside its netlist.
EQUIVALENCE_DIR     = $(BUILD)/equivalence
EQUIVALENCE_INPUTS  = $(EQUIVALENCE_DIR)/inputs
EQUIVALENCE_VERDICT = $(EQUIVALENCE_DIR)/verdict.txt
EQUIVALENCE_STAMP   = $(EQUIVALENCE_DIR)/inputs.sha256
EQUIVALENCE_FILES   = $(EQUIVALENCE_JOB) flow/remove_ports.py
EQUIVALENCE_VARS    = $(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION) $(DESIGN) $(LANES) $(SLOW_LIBS) $(MACRO_LIBS) \
                      $(SCAN_OUTPUTS) $(EQUIVALENCE_WALL)

$(EQUIVALENCE_STAMP): $(PLACE_DB) FORCE
	$(call stamp,$@,$(PLACE_NETLIST) $(RTL_FILES) $$(find $(SYNTH_DIR)/stages -type f | sort) $(EQUIVALENCE_FILES),\
	    $(EQUIVALENCE_VARS))

$(EQUIVALENCE_VERDICT): $(EQUIVALENCE_STAMP)
	@rm -rf $@ $(EQUIVALENCE_INPUTS)
	@mkdir -p $(EQUIVALENCE_INPUTS)
	$(call run,$(EQUIVALENCE_DIR)/reference.log,$(call reference,$(EQUIVALENCE_INPUTS)/reference.v))
	$(PYTHON) flow/remove_ports.py --netlist $(PLACE_NETLIST) --top $(DESIGN) $(addprefix --port ,$(SCAN_OUTPUTS)) \
	    --out $(EQUIVALENCE_INPUTS)/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_INPUTS)/stages
	$(call equivalence_job,$(EQUIVALENCE_DIR)/job.yaml)
	$(call run,$(EQUIVALENCE_DIR)/equivalence.log,$(call equivalence,$(EQUIVALENCE_DIR)))
	$(call equivalence_verdict,$(EQUIVALENCE_DIR)/equivalence.log) | tee $@

equivalence: $(EQUIVALENCE_VERDICT)

# ---------------------------------------------------------------- checks and picture
check: $(PLACE_DB)
	$(PYTHON) flow/check_floorplan.py --def $(PLACE_DEF) --plan $(FLOORPLAN_DIR)/floorplan.json \
	    --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) | tee $(PLACE_DIR)/check_floorplan.txt

picture: $(PLACE_DIR)/3_place.png

$(PLACE_DIR)/3_place.png: $(PLACE_DB)
	$(call run,$(PLACE_DIR)/picture.log,env DEF=$(PLACE_DEF) IMAGE=$@ $(VIEWER) flow/picture.tcl)

# ---------------------------------------------------------------- hand-off views
# The views come from the ECO's database, which sign-off reads as the final
# layout. The timing views are built by flow/models.mk.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_LIMITS ?= signoff/$(DESIGN).limits.toml

ABSTRACT_SCRIPT ?= flow/abstract.tcl

$(HANDOFF_LEF): $(FINAL_GDS) $(ABSTRACT_SCRIPT)
	$(call run,$(HANDOFF_DIR)/abstract.log,env INPUT_DB=$(ECO_DB) DEF=$(FINAL_DEF) LEF=$@ $(call layout,$(ABSTRACT_SCRIPT)))

handoff: $(HANDOFF_LEF) liberty flow/handoff_tables.py
	cp $(FINAL_GDS) $(FINAL_NETLIST) $(LIBERTY_FILES) $(SHIFT_LIBERTY_FILES) $(HANDOFF_DIR)/
	cp $(ECO_DIR)/timing/func_slow.spef $(HANDOFF_DIR)/$(DESIGN).spef
	cp $(ECO_DIR)/timing/func_slow.sdc $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	cp $(ECO_DIR)/timing/shift_slow.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc
	$(PYTHON) flow/handoff_tables.py --def $(FINAL_DEF) --limits $(HANDOFF_LIMITS) \
	    --pin-order $(HANDOFF_DIR)/$(DESIGN)_pins.csv --sram-power $(HANDOFF_DIR)/$(DESIGN)_sram_power.csv
	@ls -l $(HANDOFF_DIR)

# ---------------------------------------------------------------- sign-off
# Rebuilds releases 1.0, 1.1, 1.2 and 1.3 from the RTL, writes the hand-off
# views, runs the project's own checks on the routed views and then the
# whole sign-off run of 1.3. signoff-all does the same for 1.0, 1.1 and 1.2,
# as a release does.
signoff:
	THREADS=$(THREADS) tests/run_signoff.sh

signoff-all:
	THREADS=$(THREADS) tests/run_signoff.sh --all

# ---------------------------------------------------------------- cleaning
# Removing a stage's folder reruns that stage. The stages after it rerun
# only where its results come out different.
clean-synth:
	rm -rf $(SYNTH_DIR)
clean-floorplan:
	rm -rf $(FLOORPLAN_DIR)
clean-place:
	rm -rf $(PLACE_DIR)
clean-cts:
	rm -rf $(CTS_DIR)
clean-route:
	rm -rf $(ROUTE_DIR)
clean-finish:
	rm -rf $(FINISH_DIR)
clean-eco:
	rm -rf $(ECO_DIR) $(FINAL_DIR)
clean-equivalence:
	rm -rf $(EQUIVALENCE_DIR)
clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(VIEW_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINISH_DIR) \
	    $(ECO_DIR) $(FINAL_DIR) $(EQUIVALENCE_DIR)

FORCE:
include flow/models.mk
include flow/analysis.mk
include tools/checks.mk
include flow/eco1/eco1.mk
include flow/base2/base2.mk
include flow/metal3/metal3.mk
include flow/grade1200/grade1200.mk
include flow/grade1200/spares.mk
include flow/compact/compact.mk
include flow/compact/bumps.mk
include flow/lowpower/lowpower.mk
include flow/lowpower/eco_hold_check.mk
include tests/lockstep/lockstep.mk
include tests/lockstep/lowpower.mk
include tests/gating/gating.mk
include tests/mutants_lowpower.mk
