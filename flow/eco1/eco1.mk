# ============================================================================
# eco1.mk
# Release 1.1 distance ceiling, made on the routed release 1.0
# ============================================================================

# The 1.1 sources are a copy of the frozen ones with the patches of eco/
# applied. The change itself is a stage on the routed database of 1.0, and
# its results stand under ECO1_FLOW in the same places as those of 1.0
# under build/flow, so that the view, model and analysis targets serve both
# through BUILD.
ECO1_DIR      = build/eco1
ECO1_SRC      = $(ECO1_DIR)/src
ECO1_FLOW     = $(ECO1_DIR)/flow
ECO1_PATCHES  = eco/rtl.patch eco/model.patch eco/bench.patch
ECO1_DESIGN   = $(ECO1_SRC)/design.json
ECO1_RTL      = $(addprefix $(ECO1_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO1_SOURCES  = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/*.py tests/*.sv)) design.json pytest.ini

# 1.0 results that the change starts from
RELEASE_DB      = build/flow/eco/7_eco.odb
RELEASE_DEF     = build/flow/eco/7_eco.def
RELEASE_NETLIST = build/flow/final/$(DESIGN).v
RELEASE_GDS     = build/flow/final/$(DESIGN).gds

.PHONY: eco1-sources eco1-synth eco1 eco1-views eco1-equivalence $(addprefix eco1-,handoff liberty model-check chain-check \
        hold-budget chain-hops hold-offset)

# The rules below belong to the top make alone. The calls with BUILD set to
# ECO1_FLOW see only the names above and the rules of 1.0.
ifeq ($(BUILD),build/flow)

# ---------------------------------------------------------------- patched sources
ECO1_SOURCE_STAMP = $(ECO1_DIR)/sources.sha256

$(ECO1_SOURCE_STAMP): FORCE
	$(call stamp,$@,$(ECO1_SOURCES) $(ECO1_PATCHES) flow/eco1/design.py,)

$(ECO1_DESIGN): $(ECO1_SOURCE_STAMP)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests design.json pytest.ini $(ECO1_SRC)/
	rm -rf $(ECO1_SRC)/tests/cases
	set -e; for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	cd $(ECO1_SRC) && $(PYTHON) tests/gen_cases.py
	$(PYTHON) flow/eco1/design.py --design design.json --root $(ECO1_SRC) --out $@

eco1-sources: $(ECO1_DESIGN)

# ---------------------------------------------------------------- synthesis of the 1.1 RTL
# The equivalence checks prove the changed layout against this netlist and
# the 1.1 RTL.
ECO1_SYNTH = $(ECO1_FLOW)/synth/$(DESIGN).v

eco1-synth: $(ECO1_DESIGN)
	$(MAKE) BUILD=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL)" synth

$(ECO1_SYNTH): eco1-synth ;

# ---------------------------------------------------------------- change on the routed database
ECO1_STAGE   = $(ECO1_FLOW)/eco
ECO1_DB      = $(ECO1_STAGE)/7_eco.odb
ECO1_DEF     = $(ECO1_STAGE)/7_eco.def
ECO1_GDS     = $(ECO1_STAGE)/7_eco.gds
ECO1_NETLIST = $(ECO1_STAGE)/7_eco.v
ECO1_TARGET  = $(ECO1_STAGE)/target.v
ECO1_STAMP   = $(ECO1_STAGE)/inputs.sha256
ECO1_FILES   = tools/stage.tcl tools/eco_netlist.tcl flow/eco1/eco.tcl flow/eco1/target.py flow/views.tcl flow/timing.tcl \
               flow/gds_merge.py constraints/shift.sdc
ECO_INPUT_BUFFER = BUFx2_ASAP7_75t_L
ECO1_VARS    = $(ECO_INPUT_BUFFER) $(LAYOUT_VERSION) $(CTS_CORNERS) $(HOLD_BUFFERS) $(SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_OPTIONS) \
               $(FILL_CELLS) $(CELL_GDS) $(GDS_LAYERS) $(GDS_MACRO_CELLS) $(DONT_USE) $(SCAN_FABRIC_CHAIN) \
               $(SCAN_FABRIC_CLOCK) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(ECO1_STAMP): $(RELEASE_GDS) $(ECO1_SYNTH) FORCE
	$(call stamp,$@,$(RELEASE_DEF) $(RELEASE_NETLIST) $(ECO1_SYNTH) $(ECO1_FILES) $(SYNTH_SDC) $(LAYOUT_SDC),$(ECO1_VARS))

$(ECO1_DB): $(ECO1_STAMP) $(FAST_MACRO_LIBS)
	$(PYTHON) flow/eco1/target.py --synth $(ECO1_SYNTH) --layout $(RELEASE_NETLIST) --out $(ECO1_TARGET) \
	    | tee $(ECO1_STAGE)/target.txt
	$(call run,$(ECO1_STAGE)/eco.log,env STAGE_DIR=$(ECO1_STAGE) INPUT_DB=$(RELEASE_DB) ECO_TARGET=$(ECO1_TARGET) \
	    ECO_NETLIST_HOOK=tools/eco_netlist.tcl ECO_INPUT_BUFFER=$(ECO_INPUT_BUFFER) CORNERS="$(CTS_CORNERS)" $(call layout,flow/eco1/eco.tcl))
	$(call timing,$@,$(ECO1_STAGE),extracted)

$(ECO1_GDS): $(ECO1_DB)
	$(call run,$(ECO1_STAGE)/gds.log,$(PYTHON_EXE) flow/gds_merge.py --def $(ECO1_DEF) --layers $(GDS_LAYERS) \
	    --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --macro-cells $(GDS_MACRO_CELLS) \
	    --top $(DESIGN) --out $@)

ECO1_FINAL_GDS = $(ECO1_FLOW)/final/$(DESIGN).gds

$(ECO1_FINAL_GDS): $(ECO1_GDS)
	@mkdir -p $(dir $@)
	cp $(ECO1_DEF) $(ECO1_FLOW)/final/$(DESIGN).def
	cp $(ECO1_NETLIST) $(ECO1_FLOW)/final/$(DESIGN).v
	cp $(ECO1_GDS) $@
	grep -E '^(chain|change)' $(ECO1_STAGE)/eco.log > $(ECO1_STAGE)/stitch.txt
	$(call run,$(ECO1_STAGE)/picture.log,$(PYTHON_EXE) flow/eco1/picture.py --def $(ECO1_DEF) \
	    --lefs $(CELL_LEFS) $(MACRO_LEFS) --marked $(ECO1_STAGE)/added_cells.txt --out $(ECO1_STAGE)/7_eco.png)

eco1: $(ECO1_FINAL_GDS)

# ---------------------------------------------------------------- views, models and analyses of 1.1
# The stage's own results are taken as made, so that make does not look
# for the stages of 1.0 under ECO1_FLOW.
ECO1_MAKE = $(MAKE) BUILD=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL)" -o $(ECO1_DB) -o $(ECO1_GDS) -o $(ECO1_FINAL_GDS)

ECO1_VIEW_TARGETS = handoff liberty model-check chain-check hold-budget chain-hops hold-offset

eco1-views: eco1-handoff

$(addprefix eco1-,$(ECO1_VIEW_TARGETS)): eco1-%: $(ECO1_FINAL_GDS)
	$(ECO1_MAKE) $*

# ---------------------------------------------------------------- equivalence with the 1.1 RTL
ECO1_EQUIVALENCE = $(ECO1_DIR)/equivalence

# The reference alone takes the 1.1 RTL. A target-specific RTL_FILES on the
# verdict would reach the 1.0 stages below it, which would then be rebuilt
# from the 1.1 RTL.
ECO1_REFERENCE = $(ECO1_EQUIVALENCE)/reference/reference.v

$(ECO1_REFERENCE): RTL_FILES = $(ECO1_RTL)
$(ECO1_REFERENCE): $(ECO1_DESIGN)
	@mkdir -p $(dir $@)
	$(call run,$(ECO1_EQUIVALENCE)/reference.log,$(call reference,$@))

$(ECO1_EQUIVALENCE)/verdict.txt: $(ECO1_REFERENCE) $(ECO1_FINAL_GDS) $(EQUIVALENCE_FILES)
	@rm -rf $@ $(ECO1_EQUIVALENCE)/inputs
	@mkdir -p $(ECO1_EQUIVALENCE)/inputs
	cp $(ECO1_REFERENCE) $(ECO1_REFERENCE).boxes $(ECO1_EQUIVALENCE)/inputs/
	$(PYTHON) flow/remove_ports.py --netlist $(ECO1_NETLIST) --top $(DESIGN) $(addprefix --port ,$(SCAN_OUTPUTS)) \
	    --out $(ECO1_EQUIVALENCE)/inputs/netlist.v
	cp -r $(ECO1_FLOW)/synth/stages $(ECO1_EQUIVALENCE)/inputs/stages
	$(call equivalence_job,$(ECO1_EQUIVALENCE)/job.yaml)
	$(call run,$(ECO1_EQUIVALENCE)/equivalence.log,$(call equivalence,$(ECO1_EQUIVALENCE)))
	$(call equivalence_verdict,$(ECO1_EQUIVALENCE)/equivalence.log) | tee $@

eco1-equivalence: $(ECO1_EQUIVALENCE)/verdict.txt

endif
