# ============================================================================
# gating.mk
# Register load duties and the gating check of release 3.1
# ============================================================================

# Every target runs the locked testbench's workload run at the grade's period
# with a dump of the design and reads the dump. A design's bench build is
# kept under its own name and taken again while its sources are unchanged.
GATING_DIR       = $(LOWPOWER_DIR)/duty
GATING_THREADS   = 4
GATING_SIGNALS   = tests/gating/candidates_2.0.txt tests/gating/enables_3.1.txt
GATING_LIMITS    = tests/gating/open_shares.txt
GATING_REFERENCE = tests/gating/gates_2.0.txt
GATING_TOLERANCE = 0.5
GATING_BAD       = tests/gating/wide_terms_enable.patch tests/gating/wide_datapath_enable.patch
GATING_RUN       = $(PYTHON) tests/gate_duty.py
GATING_OPTIONS   = --models $(BENCH_MODELS) --period $(GRADE1200_PERIOD) --threads $(GATING_THREADS) \
                   --out $(GATING_DIR)
GATING_CHECK     = $(GATING_RUN) check --design $(LOWPOWER_DESIGN) --limits $(GATING_LIMITS) \
                   --reference $(GATING_REFERENCE) --tolerance $(GATING_TOLERANCE) $(GATING_OPTIONS)

.PHONY: lowpower-duty-2.0 lowpower-duty lowpower-gating lowpower-gating-bad lowpower-gating-test

lowpower-gating-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_gate_duty.py

ifeq ($(BUILD),build/flow)

# ---------------------------------------------------------------- duties
# The candidate enables and those of the 3.1 gates are measured on 2.0 too,
# where the gates do not exist.
lowpower-duty-2.0: $(GRADE1200_DESIGN)
	$(GATING_RUN) measure --design $(GRADE1200_DESIGN) --name 2.0 --signals $(GATING_SIGNALS) $(GATING_OPTIONS)

lowpower-duty: $(LOWPOWER_DESIGN)
	$(GATING_RUN) measure --design $(LOWPOWER_DESIGN) --name 3.1 $(GATING_OPTIONS)

# ---------------------------------------------------------------- gating check
lowpower-gating: $(LOWPOWER_DESIGN)
	$(GATING_CHECK) --name 3.1

# Each bad input is a copy of the 3.1 RTL with one gate enable wider than its
# load. The copies pass the bench, so only an open share above its limit can
# catch them.
lowpower-gating-bad: $(LOWPOWER_DESIGN)
	set -e; for patch in $(GATING_BAD); do \
	    $(GATING_CHECK) --name bad-$$(basename $$patch .patch) --bad $$patch; \
	done

endif
