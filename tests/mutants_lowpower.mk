# ============================================================================
# mutants_lowpower.mk
# Mutants of the release 3.1 RTL change
# ============================================================================

# Every mutant runs the locked testbench at the grade's period, stopping at
# its first failing run, two small benches (the clock gates' test inputs
# and the counters' saturation), and the gating check of the workload run.
# The same run is held to the table of the gates' flip-flops and enables
# of the specification's Section 19.4. A gate enable wider than its load
# or a register taken off its gate has no functional symptom, so only the
# gating check and the table can catch it. Mutants that no check catches
# run in lockstep with the 2.0 RTL, on the locked and the review benches.
LOWPOWER_MUTANTS_DIR     = $(LOWPOWER_DIR)/mutants
LOWPOWER_MUTANTS_THREADS = $(THREADS)
LOWPOWER_MUTANTS_GATES   = tests/gating/gates_3.1.txt

.PHONY: lowpower-mutants

ifeq ($(BUILD),build/flow)

lowpower-mutants: $(GRADE1200_DESIGN) $(LOWPOWER_DESIGN)
	$(PYTHON) tests/changed_mutants.py --mutants eco/lowpower/mutants.txt --patch eco/lowpower/mutants.patch \
	    --src $(LOWPOWER_SRC) --models $(METAL3_SRC)/tb/models --out $(LOWPOWER_MUTANTS_DIR) \
	    --threads $(LOWPOWER_MUTANTS_THREADS) --jobs $(LOWPOWER_MUTANTS_THREADS) --first-failure \
	    --extra-bench tests/gate_test_inputs_tb.sv gate_test_inputs_tb inputs \
	    --extra-bench tests/counter_saturation_tb.sv counter_saturation_tb saturation \
	    --gating-limits $(GATING_LIMITS) --gating-reference $(GATING_REFERENCE) \
	    --gating-tolerance $(GATING_TOLERANCE) --gating-table $(LOWPOWER_MUTANTS_GATES) \
	    --lockstep-released $(GRADE1200_DESIGN) --lockstep-labels "release 2.0" "release 3.1 mutant" \
	    --lockstep-bench $(METAL3_SRC)/$(BENCH_TB) mantella_fmu_tb $(BENCH_RUNS) \
	    --lockstep-bench $(LOWPOWER_REVIEW_TB) $(LOWPOWER_REVIEW_TOP) $(LOWPOWER_REVIEW_RUNS)

endif
