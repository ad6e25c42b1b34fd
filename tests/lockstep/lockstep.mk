# ============================================================================
# lockstep.mk
# Release 1.3 and the 1.2 GHz grade compared cycle by cycle
# ============================================================================

# Every bench run drives the 1.3 RTL and the grade's RTL with the same
# inputs at the grade's period. The bench judges the 1.3 copy, and every
# output but the scan outputs must match at each edge of clk and hclk.
LOCKSTEP_DIR     = build/lockstep
LOCKSTEP_JOBS    = 3
LOCKSTEP_THREADS = 4
LOCKSTEP_BAD     = late-output moved-stage
LOCKSTEP_RUN     = $(PYTHON) tests/lockstep/run.py --released $(METAL3_DESIGN) --grade $(GRADE1200_DESIGN) \
                   --bench $(METAL3_SRC)/$(BENCH_TB) --models $(BENCH_MODELS) --runs $(BENCH_RUNS) \
                   --period $(GRADE1200_PERIOD) --jobs $(LOCKSTEP_JOBS) --threads $(LOCKSTEP_THREADS) --out $(LOCKSTEP_DIR)

.PHONY: grade1200-lockstep grade1200-lockstep-bad

ifeq ($(BUILD),build/flow)

grade1200-lockstep: $(METAL3_DESIGN) $(GRADE1200_DESIGN)
	$(LOCKSTEP_RUN)

# Each bad input is a patched copy of the grade's RTL that must stop on a
# mismatch in some run.
grade1200-lockstep-bad: $(METAL3_DESIGN) $(GRADE1200_DESIGN)
	$(LOCKSTEP_RUN) $(addprefix --bad ,$(LOCKSTEP_BAD))

endif
