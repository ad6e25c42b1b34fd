# ============================================================================
# models.mk
# Liberty models of the routed macro and their checks
# ============================================================================

# This file is included by the Makefile after the stage variables. The
# rules read the ECO's layout where it lies and never start a layout stage:
# run make eco first. The DEF stands for the database in every rule, since
# the database is the target of the ECO rule and would start that stage.

LIBERTY_DIR     = $(BUILD)/views/liberty
MODEL_CHECK_DIR = $(BUILD)/views/model_check
CHAIN_CHECK_DIR = $(BUILD)/views/chain_check
MODEL_CORNERS   = ss tt ff
LIBERTY_FILES   = $(foreach corner,$(MODEL_CORNERS),$(LIBERTY_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_SDC       = constraints/views.sdc

corner_ss = slow
corner_tt = typical
corner_ff = fast

# The chain check judges setup at SS and hold at SS and FF.
chain_checks_ss = setup hold
chain_checks_ff = hold

# The models are timed alone or in a small top, from Liberty without LEF, by
# OpenSTA. The layout tool, as the flow runs it, stops at reading a model
# whose unread inputs and constant outputs have no timing group.
TIMER = sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: liberty model-check chain-check
.SECONDARY: $(foreach corner,$(MODEL_CORNERS),$(addprefix $(MODEL_CHECK_DIR)/$(corner)_,macro.txt model.txt wrapper.v)) \
            $(CHAIN_CHECK_DIR)/ss_top.v $(CHAIN_CHECK_DIR)/ff_top.v

# ---------------------------------------------------------------- models
$(LIBERTY_DIR)/$(DESIGN)_%.lib: $(ECO_DEF) flow/liberty.tcl flow/views.tcl $(VIEWS_SDC)
	$(call run,$(LIBERTY_DIR)/$*.log,env INPUT_DB=$(ECO_DB) CORNER=$(corner_$*) VIEWS_SDC=$(VIEWS_SDC) \
	    LIBRARY=$(DESIGN)_$* OUT=$@ $(call layout,flow/liberty.tcl))

# The clock insertion that goes with the models is that of the timing
# report at each corner, over every register and SRAM clock pin.
$(LIBERTY_DIR)/timing/func_%_summary.txt: $(ECO_DEF) flow/timing.tcl flow/views.tcl constraints/func.sdc
	$(call timing_run,$(ECO_DB),$(LIBERTY_DIR),extracted,func,$*)

liberty: $(LIBERTY_FILES) $(foreach corner,$(MODEL_CORNERS),$(LIBERTY_DIR)/timing/func_$(corner_$(corner))_summary.txt)
	@grep -h ' clock ' $(LIBERTY_DIR)/timing/func_*_summary.txt

# ---------------------------------------------------------------- model check
# The model in a wrapper and the routed macro are timed under the same
# constraints, and every port's slacks must agree within 10 ps.
$(MODEL_CHECK_DIR)/%_macro.txt: $(ECO_DEF) flow/check_models.tcl flow/views.tcl $(VIEWS_SDC)
	$(call run,$(MODEL_CHECK_DIR)/$*_macro.log,env SIDE=macro INPUT_DB=$(ECO_DB) CORNER=$(corner_$*) \
	    VIEWS_SDC=$(VIEWS_SDC) OUT=$@ $(call layout,flow/check_models.tcl))

$(MODEL_CHECK_DIR)/%_wrapper.v: $(LIBERTY_DIR)/$(DESIGN)_%.lib flow/model_tops.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/model_tops.py --liberty $< --cell $(DESIGN) --top wrapper --module model_top --out $@

$(MODEL_CHECK_DIR)/%_model.txt: $(LIBERTY_DIR)/$(DESIGN)_%.lib $(MODEL_CHECK_DIR)/%_wrapper.v flow/check_models.tcl \
                                $(VIEWS_SDC)
	$(call run,$(MODEL_CHECK_DIR)/$*_model.log,env SIDE=model MODEL=$< WRAPPER=$(word 2,$^) WRAPPER_TOP=model_top \
	    VIEWS_SDC=$(VIEWS_SDC) OUT=$@ $(TIMER) flow/check_models.tcl)

$(MODEL_CHECK_DIR)/%_verdict.txt: $(MODEL_CHECK_DIR)/%_macro.txt $(MODEL_CHECK_DIR)/%_model.txt flow/check_models.py
	$(PYTHON) flow/check_models.py --macro $< --model $(word 2,$^) --corner $* \
	    --report $(MODEL_CHECK_DIR)/$*_differences.txt | tee $@

model-check: $(foreach corner,$(MODEL_CORNERS),$(MODEL_CHECK_DIR)/$(corner)_verdict.txt)
	@cat $^

# ---------------------------------------------------------------- chain check
$(CHAIN_CHECK_DIR)/%_top.v: $(LIBERTY_DIR)/$(DESIGN)_%.lib flow/model_tops.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/model_tops.py --liberty $< --cell $(DESIGN) --top chain --module chain_top --out $@

$(CHAIN_CHECK_DIR)/%_verdict.txt: $(LIBERTY_DIR)/$(DESIGN)_%.lib $(CHAIN_CHECK_DIR)/%_top.v flow/chain_check.tcl
	env MODEL=$< CHAIN_TOP=$(word 2,$^) CHAIN_TOP_MODULE=chain_top CORNER=$* CHECKS="$(chain_checks_$*)" \
	    REPORT=$(CHAIN_CHECK_DIR)/$*_paths.rpt $(TIMER) flow/chain_check.tcl | tee $@

chain-check: $(foreach corner,ss ff,$(CHAIN_CHECK_DIR)/$(corner)_verdict.txt)
	@cat $^
