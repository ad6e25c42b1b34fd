# ============================================================================
# analysis.mk
# Hold budget and chain stage reports of the routed macro
# ============================================================================

# Included after the stage variables. Like the models' rules, these read the
# ECO's layout and its extracted parasitics where they lie, and never start
# a layout stage: run make eco first.
ANALYSIS_DIR = $(BUILD)/analysis

.PHONY: hold-budget chain-hops hold-offset unit-cells

# Hold cells by the pins that they finally drive, and the hold budget of the
# ends behind them, at SS and FF.
$(ANALYSIS_DIR)/hold_budget_%.txt: $(ECO_DEF) flow/hold_budget.tcl flow/views.tcl $(LAYOUT_SDC)
	$(call run,$(ANALYSIS_DIR)/hold_budget_$*.log,env INPUT_DB=$(ECO_DB) CORNER=$* \
	    SPEF=$(ECO_DIR)/timing/func_$*.spef OUT=$@ $(call layout,flow/hold_budget.tcl))

hold-budget: $(ANALYSIS_DIR)/hold_budget_fast.txt $(ANALYSIS_DIR)/hold_budget_slow.txt
	@cat $^

# Where the chain's register stages stand and the setup slack of each hop
# at SS.
$(ANALYSIS_DIR)/chain_hops.txt: $(ECO_DEF) flow/chain_hops.tcl flow/views.tcl $(SYNTH_SDC)
	$(call run,$(ANALYSIS_DIR)/chain_hops.log,env INPUT_DB=$(ECO_DB) CORNER=slow MODE_SDC=$(SYNTH_SDC) \
	    SPEF=$(ECO_DIR)/timing/func_slow.spef OUT=$@ $(call layout,flow/chain_hops.tcl))

chain-hops: $(ANALYSIS_DIR)/chain_hops.txt
	@cat $^

# The flow's FF hold slacks end by end against a sign-off run's (SIGNOFF_RUN,
# its report folder), which sets the ECO's hold margin.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)

$(ANALYSIS_DIR)/hold_slacks_fast.tsv: $(ECO_DEF) flow/hold_slacks.tcl flow/views.tcl $(SYNTH_SDC)
	$(call run,$(ANALYSIS_DIR)/hold_slacks_fast.log,env INPUT_DB=$(ECO_DB) CORNER=fast MODE_SDC=$(SYNTH_SDC) \
	    SPEF=$(ECO_DIR)/timing/func_fast.spef OUT=$@ $(call layout,flow/hold_slacks.tcl))

hold-offset: $(ANALYSIS_DIR)/hold_slacks_fast.tsv flow/hold_offset.py
	$(PYTHON) flow/hold_offset.py --flow $< --signoff $(SIGNOFF_RUN)/timing/func/FF/sta.tsv

# Synthesized cells of each unit, for the specification's unit table.
unit-cells: $(SYNTH_NETLIST) flow/unit_cells.py
	$(PYTHON) flow/unit_cells.py --netlist $(SYNTH_NETLIST) --top-rtl rtl/mantella_fmu.sv --lefs $(CELL_LEFS) $(MACRO_LEFS)
