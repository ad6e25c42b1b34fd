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
VIEWS_SDC       = constraints/views.sdc
SHIFT_VIEWS_SDC = constraints/views_shift.sdc

# A model is named by its mode and corner: ss, tt and ff for the functional
# mode, shift_ss, shift_tt and shift_ff for scan shift. Every rule below
# takes that name as its stem.
FUNC_MODELS         = $(MODEL_CORNERS)
SHIFT_MODELS        = $(addprefix shift_,$(MODEL_CORNERS))
LIBERTY_FILES       = $(foreach model,$(FUNC_MODELS),$(LIBERTY_DIR)/$(DESIGN)_$(model).lib)
SHIFT_LIBERTY_FILES = $(foreach model,$(SHIFT_MODELS),$(LIBERTY_DIR)/$(DESIGN)_$(model).lib)

corner_ss = slow
corner_tt = typical
corner_ff = fast

model_corner = $(corner_$(lastword $(subst _, ,$(1))))
model_sdc    = $(if $(filter shift_%,$(1)),$(SHIFT_VIEWS_SDC),$(VIEWS_SDC))

# Each model and its check tables depend on their own mode's constraints.
model_files = $(foreach model,$(1),$(LIBERTY_DIR)/$(DESIGN)_$(model).lib \
                  $(MODEL_CHECK_DIR)/$(model)_macro.txt $(MODEL_CHECK_DIR)/$(model)_model.txt)

$(call model_files,$(FUNC_MODELS)): $(VIEWS_SDC)
$(call model_files,$(SHIFT_MODELS)): $(SHIFT_VIEWS_SDC)

# The chain check judges setup at SS and hold at SS and FF.
chain_checks_ss = setup hold
chain_checks_ff = hold

# The models are timed alone or in a small top, from Liberty without LEF, by
# OpenSTA. The layout tool, as the flow runs it, stops at reading a model
# whose unread inputs and constant outputs have no timing group.
TIMER = sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: liberty liberty-shift model-check model-check-shift chain-check
.SECONDARY: $(foreach model,$(FUNC_MODELS) $(SHIFT_MODELS),$(addprefix $(MODEL_CHECK_DIR)/$(model)_,macro.txt model.txt wrapper.v)) \
            $(CHAIN_CHECK_DIR)/ss_top.v $(CHAIN_CHECK_DIR)/ff_top.v

# ---------------------------------------------------------------- models
$(LIBERTY_DIR)/$(DESIGN)_%.lib: $(ECO_DEF) flow/liberty.tcl flow/views.tcl
	$(call run,$(LIBERTY_DIR)/$*.log,env INPUT_DB=$(ECO_DB) CORNER=$(call model_corner,$*) \
	    VIEWS_SDC=$(call model_sdc,$*) LIBRARY=$(DESIGN)_$* OUT=$@ $(call layout,flow/liberty.tcl))

# The clock insertion that goes with the models is that of the timing
# report at each corner and mode, over every register and SRAM clock pin.
$(LIBERTY_DIR)/timing/func_%_summary.txt: $(ECO_DEF) flow/timing.tcl flow/views.tcl constraints/func.sdc
	$(call timing_run,$(ECO_DB),$(LIBERTY_DIR),extracted,func,$*)

$(LIBERTY_DIR)/timing/shift_%_summary.txt: $(ECO_DEF) flow/timing.tcl flow/views.tcl constraints/shift.sdc
	$(call timing_run,$(ECO_DB),$(LIBERTY_DIR),extracted,shift,$*)

FUNC_INSERTION  = $(foreach corner,$(MODEL_CORNERS),$(LIBERTY_DIR)/timing/func_$(corner_$(corner))_summary.txt)
SHIFT_INSERTION = $(foreach corner,$(MODEL_CORNERS),$(LIBERTY_DIR)/timing/shift_$(corner_$(corner))_summary.txt)

liberty: $(LIBERTY_FILES) $(SHIFT_LIBERTY_FILES) $(FUNC_INSERTION) $(SHIFT_INSERTION)
	@grep -h ' clock ' $(FUNC_INSERTION) $(SHIFT_INSERTION)

liberty-shift: $(SHIFT_LIBERTY_FILES) $(SHIFT_INSERTION)
	@grep -h ' clock ' $(SHIFT_INSERTION)

# ---------------------------------------------------------------- model check
# The model in a wrapper and the routed macro are timed under the same
# constraints, and every port's slacks must agree within 10 ps.
$(MODEL_CHECK_DIR)/%_macro.txt: $(ECO_DEF) flow/check_models.tcl flow/views.tcl
	$(call run,$(MODEL_CHECK_DIR)/$*_macro.log,env SIDE=macro INPUT_DB=$(ECO_DB) CORNER=$(call model_corner,$*) \
	    VIEWS_SDC=$(call model_sdc,$*) OUT=$@ $(call layout,flow/check_models.tcl))

$(MODEL_CHECK_DIR)/%_wrapper.v: $(LIBERTY_DIR)/$(DESIGN)_%.lib flow/model_tops.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/model_tops.py --liberty $< --cell $(DESIGN) --top wrapper --module model_top --out $@

$(MODEL_CHECK_DIR)/%_model.txt: $(LIBERTY_DIR)/$(DESIGN)_%.lib $(MODEL_CHECK_DIR)/%_wrapper.v flow/check_models.tcl
	$(call run,$(MODEL_CHECK_DIR)/$*_model.log,env SIDE=model MODEL=$< WRAPPER=$(MODEL_CHECK_DIR)/$*_wrapper.v \
	    WRAPPER_TOP=model_top VIEWS_SDC=$(call model_sdc,$*) OUT=$@ $(TIMER) flow/check_models.tcl)

$(MODEL_CHECK_DIR)/%_verdict.txt: $(MODEL_CHECK_DIR)/%_macro.txt $(MODEL_CHECK_DIR)/%_model.txt flow/check_models.py
	$(PYTHON) flow/check_models.py --macro $< --model $(MODEL_CHECK_DIR)/$*_model.txt --corner $* \
	    --report $(MODEL_CHECK_DIR)/$*_differences.txt | tee $@

FUNC_VERDICTS  = $(foreach model,$(FUNC_MODELS),$(MODEL_CHECK_DIR)/$(model)_verdict.txt)
SHIFT_VERDICTS = $(foreach model,$(SHIFT_MODELS),$(MODEL_CHECK_DIR)/$(model)_verdict.txt)

model-check: $(FUNC_VERDICTS) $(SHIFT_VERDICTS)
	@cat $^

model-check-shift: $(SHIFT_VERDICTS)
	@cat $^

# ---------------------------------------------------------------- chain check
# The chain is timed at the core clock of the release, in ps.
CHAIN_PERIOD ?= 937.5

$(CHAIN_CHECK_DIR)/%_top.v: $(LIBERTY_DIR)/$(DESIGN)_%.lib flow/model_tops.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/model_tops.py --liberty $< --cell $(DESIGN) --top chain --module chain_top --out $@

$(CHAIN_CHECK_DIR)/%_verdict.txt: $(LIBERTY_DIR)/$(DESIGN)_%.lib $(CHAIN_CHECK_DIR)/%_top.v flow/chain_check.tcl
	env MODEL=$< CHAIN_TOP=$(word 2,$^) CHAIN_TOP_MODULE=chain_top CORNER=$* CHECKS="$(chain_checks_$*)" CHAIN_PERIOD=$(CHAIN_PERIOD) \
	    REPORT=$(CHAIN_CHECK_DIR)/$*_paths.rpt $(TIMER) flow/chain_check.tcl | tee $@

chain-check: $(foreach corner,ss ff,$(CHAIN_CHECK_DIR)/$(corner)_verdict.txt)
	@cat $^
