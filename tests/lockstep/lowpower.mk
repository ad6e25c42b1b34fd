# ============================================================================
# lowpower.mk
# Release 3.1 and release 2.0 compared cycle by cycle
# ============================================================================

# Every run of the locked bench and of the review bench drives the 2.0 RTL
# and the 3.1 RTL with the same inputs at 0.8333 ns. Each bench judges the
# 2.0 copy, and every output but the scan outputs must match at each edge
# of clk and hclk.
LOWPOWER_LOCKSTEP_DIR     = build/lockstep-lowpower
LOWPOWER_LOCKSTEP_JOBS    = 6
LOWPOWER_LOCKSTEP_THREADS = 6
LOWPOWER_LOCKSTEP_BAD     = $(sort $(wildcard tests/lockstep/lowpower/*.patch))
LOWPOWER_REVIEW_TB        = tests/mantella_fmu_review_tb.sv
LOWPOWER_REVIEW_TOP       = mantella_fmu_review_tb
LOWPOWER_REVIEW_RUNS      = kp_toggle back_to_back gate_carry
LOWPOWER_LOCKSTEP_RUN     = $(PYTHON) tests/lockstep/run.py --released $(GRADE1200_DESIGN) --grade $(LOWPOWER_DESIGN) \
                            --labels "release 2.0" "release 3.1" \
                            --bench $(METAL3_SRC)/$(BENCH_TB) --runs $(BENCH_RUNS) \
                            --extra-bench $(LOWPOWER_REVIEW_TB) --extra-top $(LOWPOWER_REVIEW_TOP) \
                            --extra-runs $(LOWPOWER_REVIEW_RUNS) --models $(BENCH_MODELS) \
                            --period $(GRADE1200_PERIOD) --jobs $(LOWPOWER_LOCKSTEP_JOBS) \
                            --threads $(LOWPOWER_LOCKSTEP_THREADS) --out $(LOWPOWER_LOCKSTEP_DIR)

.PHONY: lowpower-lockstep lowpower-lockstep-bad

ifeq ($(BUILD),build/flow)

lowpower-lockstep: $(GRADE1200_DESIGN) $(LOWPOWER_DESIGN)
	$(LOWPOWER_LOCKSTEP_RUN)

# Each bad input is a patch of the 3.1 RTL that must stop on a mismatch in
# some run.
lowpower-lockstep-bad: $(GRADE1200_DESIGN) $(LOWPOWER_DESIGN)
	$(if $(LOWPOWER_LOCKSTEP_BAD),,$(error no bad copies in tests/lockstep/lowpower))
	$(LOWPOWER_LOCKSTEP_RUN) $(addprefix --bad-patch ,$(LOWPOWER_LOCKSTEP_BAD))

endif
