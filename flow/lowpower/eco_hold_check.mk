# ============================================================================
# eco_hold_check.mk
# SS check of the hold pass on release 3.0
# ============================================================================

# The SS check that ends the hold pass of 3.1 runs on the routed ECO
# database of 3.0, which passes sign-off: alone and at the end of the whole
# pass, with the real constraints, and then with broken copies of them,
# which it must fail. Every run writes into its own folder below
# ECO_HOLD_CHECK_DIR and reads the 3.0 database without changing it.
ECO_HOLD_CHECK_DIR = build/ecohold-check
ECO_HOLD_CHECK_DB ?= $(COMPACT_FLOW)/eco/7_eco.odb
ECO_HOLD_CHECK_SDC = $(GRADE1200_SDC_DIR)

.PHONY: lowpower-eco-hold-check lowpower-eco-hold-check-bad

ifeq ($(BUILD),build/flow)

# $(call eco_hold_check,FOLDER,SDC,SCRIPT) runs the check alone
# (flow/lowpower/ss_check.tcl) or the whole pass (flow/lowpower/eco_hold.tcl)
# with the hold margin of 3.0.
eco_hold_check = env STAGE_DIR=$(1) INPUT_DB=$(ECO_HOLD_CHECK_DB) CORNER=fast MODE_SDC=$(2) ECO_FAST_HOLD_MARGIN=7 \
                 $(call layout,$(3))

lowpower-eco-hold-check: $(ECO_HOLD_CHECK_DB)
	@rm -rf $(ECO_HOLD_CHECK_DIR)/alone $(ECO_HOLD_CHECK_DIR)/pass
	$(call run,$(ECO_HOLD_CHECK_DIR)/alone/func.log,$(call eco_hold_check,$(ECO_HOLD_CHECK_DIR)/alone,$(ECO_HOLD_CHECK_SDC)/func.sdc,flow/lowpower/ss_check.tcl))
	$(call run,$(ECO_HOLD_CHECK_DIR)/alone/shift.log,$(call eco_hold_check,$(ECO_HOLD_CHECK_DIR)/alone,$(ECO_HOLD_CHECK_SDC)/shift.sdc,flow/lowpower/ss_check.tcl))
	$(call run,$(ECO_HOLD_CHECK_DIR)/pass/func.log,$(call eco_hold_check,$(ECO_HOLD_CHECK_DIR)/pass,$(ECO_HOLD_CHECK_SDC)/func.sdc,flow/lowpower/eco_hold.tcl))
	$(call run,$(ECO_HOLD_CHECK_DIR)/pass/shift.log,$(call eco_hold_check,$(ECO_HOLD_CHECK_DIR)/pass,$(ECO_HOLD_CHECK_SDC)/shift.sdc,flow/lowpower/eco_hold.tcl))
	@grep -H 'slow  setup' $(ECO_HOLD_CHECK_DIR)/alone/ss_check_*.txt $(ECO_HOLD_CHECK_DIR)/pass/ss_check_*.txt

# ---------------------------------------------------------------- broken inputs
# A core clock of 700 ps instead of 833.3 ps must fail setup, and a slew
# limit of 60 ps with a load limit of 10 fF on the whole design must fail
# both limits.
# $(call eco_hold_check_bad,NAME,SCRIPT,PATTERN) passes only if SCRIPT fails
# on the copy NAME.sdc with a message that matches PATTERN.
define eco_hold_check_bad
	@mkdir -p $(ECO_HOLD_CHECK_DIR)/bad/$(basename $(notdir $(2)))
	@status=0; $(call eco_hold_check,$(ECO_HOLD_CHECK_DIR)/bad/$(basename $(notdir $(2))),$(ECO_HOLD_CHECK_DIR)/bad/$(1).sdc,$(2)) \
	    > $(ECO_HOLD_CHECK_DIR)/bad/$(basename $(notdir $(2)))/$(1).log 2>&1 || status=$$?; \
	    log=$(ECO_HOLD_CHECK_DIR)/bad/$(basename $(notdir $(2)))/$(1).log; \
	    grep -h 'slow  setup' $$log || true; grep -o 'SS check of .*failed: [^;]*' $$log | head -1 || true; \
	    if [ $$status -ne 0 ] && grep -q 'SS check of $(1) failed: .*$(3)' $$log; \
	    then echo "$(2) fails on $(1).sdc (exit $$status), as it must"; \
	    else echo "$(2) was not failed on $(1).sdc (exit $$status)"; exit 1; fi

endef

lowpower-eco-hold-check-bad: $(ECO_HOLD_CHECK_DB)
	@rm -rf $(ECO_HOLD_CHECK_DIR)/bad
	@mkdir -p $(ECO_HOLD_CHECK_DIR)/bad
	sed 's/^create_clock -name clk  -period 833.3 /create_clock -name clk  -period 700 /' $(ECO_HOLD_CHECK_SDC)/func.sdc \
	    > $(ECO_HOLD_CHECK_DIR)/bad/short_period.sdc
	@grep -q '^create_clock -name clk  -period 700 ' $(ECO_HOLD_CHECK_DIR)/bad/short_period.sdc
	{ cat $(ECO_HOLD_CHECK_SDC)/func.sdc; echo 'set_max_transition 60 [current_design]'; \
	    echo 'set_max_capacitance 10 [current_design]'; } > $(ECO_HOLD_CHECK_DIR)/bad/tight_limits.sdc
	$(call eco_hold_check_bad,short_period,flow/lowpower/ss_check.tcl,setup fails)
	$(call eco_hold_check_bad,tight_limits,flow/lowpower/ss_check.tcl,max slew.*max capacitance)
	$(call eco_hold_check_bad,short_period,flow/lowpower/eco_hold.tcl,setup fails)

endif
