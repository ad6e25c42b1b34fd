# ============================================================================
# base2.mk
# Release 1.2 base layers, made on the routed release 1.1
# ============================================================================

# Release 1.2 has the 1.1 RTL. Its change is a stage on the routed database
# of 1.1, and its results stand under BASE2_FLOW in the places of those of
# 1.0 under build/flow, so that the view, model and analysis targets serve
# it through BUILD.
BASE2_DIR   = build/base2
BASE2_FLOW  = $(BASE2_DIR)/flow

# ---------------------------------------------------------------- spare cells and decap
# One cluster on each cell of a 10 x 5 grid over the core that holds logic
# (specification, Section 15.2). Each input is tied low, a tie cell for at
# most 13 inputs.
export SPARE_GRID      = 10 5
export SPARE_CELLS     = INVx1_ASAP7_75t_L INVx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                         NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L \
                         OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L \
                         SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
export SPARE_TIE       = TIELOx1_ASAP7_75t_L
export SPARE_TIE_LOADS = 13
export SPARE_DISTANCE  = 35
export SPARE_FLOP_DISTANCE = 70
export SPARE_MIN_LOGIC = 10
export SPARE_UNCOUNTED = ^(BUF|INV|HB|CKINV|TIE)

# A spare flop takes the leaf with the most hold room within 10 um beyond
# its nearest flop, and is taken to cost that leaf's ends 3 ps of hold.
# Two more serve the fabric clock.
# The scan input that the 1.1 flops on its leaf took hold from
export HOLD_WATCH_PINS = u_tracker.read_kp[1]$$_DFFE_PP_/SI

export SPARE_LEAF_REACH = 10
export SPARE_LEAF_COST  = 3
export SPARE_FABRIC_FLOPS = 2

# Decap in the free sites of every 10 um tile that holds logic
# (specification, Section 15.3).
export DECAP_TILE         = 10
export DECAP_SIZES        = x10 x6 x4 x2 x1
export DECAP_ACTIVITY     = 0.1
export DECAP_CHARGE_SHARE = 0.95
export SUPPLY_VOLTAGE     = 0.63
export CLOCK_RATE         = 1.0667e9
export SRAM_POWER         = fakeram7_256x256 2.0 fakeram_256x64 0.6 fakeram7_256x34 0.6

.PHONY: base2 base2-equivalence base2-coverage base2-views release-views $(addprefix base2-,handoff liberty model-check chain-check \
        hold-budget chain-hops hold-offset)

ifeq ($(BUILD),build/flow)

# 1.1 results that the change starts from
BASE2_INPUT_DB    = $(ECO1_DB)
BASE2_INPUT_DEF   = $(ECO1_DEF)
BASE2_INPUT_ADDED = $(ECO1_STAGE)/added_cells.txt
BASE2_INPUT_SPEF  = $(ECO1_STAGE)/timing/func_slow.spef $(ECO1_STAGE)/timing/func_fast.spef

# ---------------------------------------------------------------- change on the routed database
BASE2_STAGE   = $(BASE2_FLOW)/eco
BASE2_DB      = $(BASE2_STAGE)/7_eco.odb
BASE2_DEF     = $(BASE2_STAGE)/7_eco.def
BASE2_GDS     = $(BASE2_STAGE)/7_eco.gds
BASE2_NETLIST = $(BASE2_STAGE)/7_eco.v
BASE2_STAMP   = $(BASE2_STAGE)/inputs.sha256
BASE2_FILES   = tools/stage.tcl flow/base2/hold_room.tcl flow/base2/eco.tcl flow/views.tcl flow/timing.tcl flow/gds_merge.py constraints/shift.sdc
BASE2_VARS    = $(SPARE_GRID) $(SPARE_MIN_LOGIC) $(SPARE_UNCOUNTED) $(SPARE_CELLS) $(SPARE_TIE) $(SPARE_TIE_LOADS) $(SPARE_LEAF_REACH) $(SPARE_LEAF_COST) $(SPARE_FABRIC_FLOPS) \
                $(DECAP_TILE) $(DECAP_SIZES) $(DECAP_ACTIVITY) $(DECAP_CHARGE_SHARE) $(SUPPLY_VOLTAGE) $(CLOCK_RATE) $(SRAM_POWER) \
                $(LAYOUT_VERSION) $(CTS_CORNERS) $(HOLD_BUFFERS) $(SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_OPTIONS) \
                $(MACRO_HALO) $(FILL_CELLS) $(CELL_GDS) $(GDS_LAYERS) $(GDS_MACRO_CELLS) $(DONT_USE) $(SCAN_FABRIC_CHAIN) \
                $(SCAN_FABRIC_CLOCK) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(BASE2_STAMP): $(ECO1_FINAL_GDS) FORCE
	$(call stamp,$@,$(BASE2_INPUT_DEF) $(ECO1_NETLIST) $(BASE2_INPUT_ADDED) $(BASE2_INPUT_SPEF) $(BASE2_FILES) $(SYNTH_SDC) $(LAYOUT_SDC),$(BASE2_VARS))

$(BASE2_DB): $(BASE2_STAMP) $(FAST_MACRO_LIBS)
	$(call run,$(BASE2_STAGE)/hold_before.log,env INPUT_DB=$(BASE2_INPUT_DB) LEAF_ROOM=$(BASE2_STAGE)/leaf_room.txt \
	    INPUT_SPEF="slow $(word 1,$(BASE2_INPUT_SPEF)) fast $(word 2,$(BASE2_INPUT_SPEF))" CORNERS="$(CTS_CORNERS)" \
	    WATCH_PINS='$(HOLD_WATCH_PINS)' $(call layout,flow/base2/hold_room.tcl))
	$(call run,$(BASE2_STAGE)/eco.log,env STAGE_DIR=$(BASE2_STAGE) INPUT_DB=$(BASE2_INPUT_DB) \
	    RELEASE_ADDED_CELLS=$(BASE2_INPUT_ADDED) LEAF_ROOM=$(BASE2_STAGE)/leaf_room.txt CORNERS="$(CTS_CORNERS)" \
	    $(call layout,flow/base2/eco.tcl))
	$(call timing,$@,$(BASE2_STAGE),extracted)
	$(call run,$(BASE2_STAGE)/hold_after.log,env INPUT_DB=$@ LEAF_ROOM=$(BASE2_STAGE)/leaf_room_after.txt \
	    INPUT_SPEF="slow $(BASE2_STAGE)/timing/func_slow.spef fast $(BASE2_STAGE)/timing/func_fast.spef" \
	    CORNERS="$(CTS_CORNERS)" WATCH_PINS='$(HOLD_WATCH_PINS)' $(call layout,flow/base2/hold_room.tcl))

$(BASE2_GDS): $(BASE2_DB)
	$(call run,$(BASE2_STAGE)/gds.log,$(PYTHON_EXE) flow/gds_merge.py --def $(BASE2_DEF) --layers $(GDS_LAYERS) \
	    --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --macro-cells $(GDS_MACRO_CELLS) \
	    --top $(DESIGN) --out $@)

BASE2_FINAL_GDS = $(BASE2_FLOW)/final/$(DESIGN).gds

$(BASE2_FINAL_GDS): $(BASE2_GDS)
	@mkdir -p $(dir $@)
	cp $(BASE2_DEF) $(BASE2_FLOW)/final/$(DESIGN).def
	cp $(BASE2_NETLIST) $(BASE2_FLOW)/final/$(DESIGN).v
	cp $(BASE2_GDS) $@
	grep -E '^(chain|change)' $(BASE2_STAGE)/eco.log > $(BASE2_STAGE)/stitch.txt
	$(call run,$(BASE2_STAGE)/picture.log,$(PYTHON_EXE) flow/base2/picture.py --def $(BASE2_DEF) \
	    --lefs $(CELL_LEFS) $(MACRO_LEFS) --spares $(BASE2_STAGE)/spares.txt --out $(BASE2_STAGE)/7_eco.png)

base2: $(BASE2_FINAL_GDS)

# ---------------------------------------------------------------- spare coverage
base2-coverage: $(BASE2_FINAL_GDS)
	$(PYTHON) tests/spare_coverage.py --def $(BASE2_FLOW)/final/$(DESIGN).def --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	    --types $(sort $(SPARE_CELLS) $(SPARE_TIE)) --skip '$(SPARE_UNCOUNTED)' --distance $(SPARE_DISTANCE) \
	    --type-distance $(addsuffix =$(SPARE_FLOP_DISTANCE),$(filter SDF%,$(sort $(SPARE_CELLS)))) \
	    --take-out | tee $(BASE2_STAGE)/coverage.txt

# ---------------------------------------------------------------- views, models and analyses of 1.2
BASE2_MAKE = $(MAKE) BUILD=$(BASE2_FLOW) RTL_FILES="$(ECO1_RTL)" -o $(BASE2_DB) -o $(BASE2_GDS) -o $(BASE2_FINAL_GDS)

BASE2_VIEW_TARGETS = handoff liberty model-check chain-check hold-budget chain-hops hold-offset

$(addprefix base2-,$(BASE2_VIEW_TARGETS)): base2-%: $(BASE2_FINAL_GDS)
	$(BASE2_MAKE) $*

# ---------------------------------------------------------------- released views
# The chip integrates against the LEF and the Liberty models of both modes
# at SS, TT and FF. base2-views writes them from the hand-off views with a
# neutral first line, and release-views copies them into views/1.2 to be
# committed. The sign-off check rebuilt compares the two.
BASE2_VIEWS      = $(BASE2_DIR)/views
BASE2_VIEW_FILES = $(DESIGN).lef $(foreach mode,$(DESIGN) $(DESIGN)_shift,$(foreach corner,ss tt ff,$(mode)_$(corner).lib))

base2-views: base2-handoff
	@mkdir -p $(BASE2_VIEWS)
	set -e; for file in $(BASE2_VIEW_FILES); do \
	    sed -e '1s|generated-by: .*\*/|generated by make base2-views from the routed release 1.2 */|' \
	        -e '1s|^# generated-by: .*|# generated by make base2-views from the routed release 1.2|' \
	        $(BASE2_FLOW)/handoff/$$file > $(BASE2_VIEWS)/$$file; \
	done
	@head -qn 1 $(addprefix $(BASE2_VIEWS)/,$(BASE2_VIEW_FILES))

release-views: base2-views
	@mkdir -p views/1.2
	cp $(addprefix $(BASE2_VIEWS)/,$(BASE2_VIEW_FILES)) views/1.2/

# ---------------------------------------------------------------- equivalence with the 1.1 RTL
BASE2_EQUIVALENCE = $(BASE2_DIR)/equivalence

$(BASE2_EQUIVALENCE)/verdict.txt: $(ECO1_REFERENCE) $(BASE2_FINAL_GDS) $(EQUIVALENCE_FILES)
	@rm -rf $@ $(BASE2_EQUIVALENCE)/inputs
	@mkdir -p $(BASE2_EQUIVALENCE)/inputs
	cp $(ECO1_REFERENCE) $(ECO1_REFERENCE).boxes $(BASE2_EQUIVALENCE)/inputs/
	$(PYTHON) flow/remove_ports.py --netlist $(BASE2_NETLIST) --top $(DESIGN) $(addprefix --port ,$(SCAN_OUTPUTS)) \
	    --out $(BASE2_EQUIVALENCE)/inputs/netlist.v
	cp -r $(ECO1_FLOW)/synth/stages $(BASE2_EQUIVALENCE)/inputs/stages
	$(call equivalence_job,$(BASE2_EQUIVALENCE)/job.yaml)
	$(call run,$(BASE2_EQUIVALENCE)/equivalence.log,$(call equivalence,$(BASE2_EQUIVALENCE)))
	$(call equivalence_verdict,$(BASE2_EQUIVALENCE)/equivalence.log) | tee $@

base2-equivalence: $(BASE2_EQUIVALENCE)/verdict.txt

endif
