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
PYTHON      ?= python3

.PHONY: ci all synth floorplan place equivalence picture check clean clean-synth clean-floorplan clean-place \
        clean-equivalence FORCE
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
FLOORPLAN_FILES = tools/stage.tcl flow/floorplan.py flow/floorplan.tcl flow/views.tcl flow/pdn.tcl flow/scan_swap.tcl
FLOORPLAN_VARS  = $(LAYOUT_VERSION) $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(BANK_CHANNEL) \
                  $(CENTRE_GAP) $(GATE_MACROS_X) $(GATE_CHANNEL) $(TRACKER_CHANNEL) $(MACRO_HALO) \
                  $(TAP_DISTANCE) $(CHAIN_PIN_LAYERS) $(WINDOW_PIN_LAYERS) $(CHAIN_PIN_PITCH) $(WINDOW_PIN_PITCH) $(PIN_LENGTH) \
                  $(SOUTH_WINDOW_X) $(NORTH_WINDOW_X) $(PDN_M5) $(PDN_M6) $(PDN_M7) $(PDN_M8) \
                  $(PDN_M9) $(PDN_PIN_LAYER) $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(FLOORPLAN_STAMP): $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(FLOORPLAN_FILES) $(SYNTH_SDC),$(FLOORPLAN_VARS))

$(FLOORPLAN_DB): $(FLOORPLAN_STAMP)
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --out $(FLOORPLAN_DIR) | tee $(FLOORPLAN_DIR)/plan.txt
	$(call run,$(FLOORPLAN_DIR)/floorplan.log,env STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_NETLIST) \
	    $(call layout,flow/floorplan.tcl))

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
	$(call stamp,$@,$(FLOORPLAN_DEF) $(PLACE_FILES) $(SYNTH_SDC),$(PLACE_VARS))

$(PLACE_DB): $(PLACE_STAMP)
	$(call run,$(PLACE_DIR)/place.log,env STAGE_DIR=$(PLACE_DIR) INPUT_DB=$(FLOORPLAN_DB) \
	    $(call layout,flow/place.tcl))
	$(PYTHON) flow/cell_report.py --def $(PLACE_DEF) --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	    --slvt-max $(SLVT_MAX_PCT) | tee $(PLACE_DIR)/cell_report.txt

place: $(PLACE_DB)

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

# ---------------------------------------------------------------- cleaning
# Removing a stage's folder reruns that stage. The stages after it rerun
# only where its results come out different.
clean-synth:
	rm -rf $(SYNTH_DIR)
clean-floorplan:
	rm -rf $(FLOORPLAN_DIR)
clean-place:
	rm -rf $(PLACE_DIR)
clean-equivalence:
	rm -rf $(EQUIVALENCE_DIR)
clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(EQUIVALENCE_DIR)

FORCE:
include tools/checks.mk
