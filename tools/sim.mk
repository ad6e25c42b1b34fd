# ============================================================================
# sim.mk
# Testbench targets for Verilator and Poppy
# ============================================================================

BENCH_RUNS      := workload typical frames gate_corners conflict chain core_reset fabric_reset \
                   reset_sweep abort backpressure registers
BENCH_TOP       := mantella_fmu_tb
BENCH_TB        := tb/mantella_fmu_tb.sv
BENCH_RTL       ?= $(if $(RTL_FILES),$(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
# Sign-off brings its own models of the SRAM macros and the clock-gate cell,
# so these stay out of the bench's file list in design.json.
BENCH_MODELS    ?= $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES    = $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS)
BENCH_DIR       ?= build/bench
BENCH_PERIOD    ?= 0.9375
BENCH_SEED      ?= 1
BENCH_THREADS   ?= 2
BENCH_VERILATOR := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
BENCH_CASES     := $(foreach run,$(BENCH_RUNS),$(foreach kind,frames kp lm res,tests/cases/$(run)_$(kind).hex))

.PHONY: cases bench bench-poppy bench-random bench-clean

# ---------------------------------------------------------------- case files
$(BENCH_CASES) &: tests/gen_cases.py model/fmu_model.py
	python3 tests/gen_cases.py

cases: $(BENCH_CASES)

# ---------------------------------------------------------------- Verilator
# The build matches sign-off's: --binary --timing, and warnings stop nothing.
$(BENCH_VERILATOR): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
	    -Mdir $(BENCH_DIR)/verilator $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }

# $(call bench_runs,COMMAND,LOGS) runs COMMAND +test=RUN for every run and
# prints each verdict, the last BENCH line of its log.
define bench_runs
	@mkdir -p $(2)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    start=$$(date +%s.%N); \
	    $(1) +test=$$run +period_ns=$(BENCH_PERIOD) > $(2)/$$run.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$run.log | tail -n 1); \
	    printf '%-14s %6.2f s  %s\n' $$run $$(echo "$$(date +%s.%N) - $$start" | bc) "$${verdict:-BENCH FAIL no verdict}"; \
	    grep -h '^FIGURE' $(2)/$$run.log | sed 's/^/               /'; \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
endef

bench: $(BENCH_VERILATOR) $(BENCH_CASES)
	$(call bench_runs,$(BENCH_VERILATOR),$(BENCH_DIR)/logs)

# one run, for example make bench-chain
bench-%: $(BENCH_VERILATOR) $(BENCH_CASES)
	@mkdir -p $(BENCH_DIR)/logs
	$(BENCH_VERILATOR) +test=$* +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/logs/$*.log | grep -v '^- '

# ---------------------------------------------------------------- Poppy
BENCH_POPPY = poppy sim $(BENCH_SOURCES) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
              --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy

# four-state
bench-poppy: $(BENCH_CASES)
	$(call bench_runs,$(BENCH_POPPY),$(BENCH_DIR)/poppy-logs)

# The macro starts from random flip-flop and memory contents, as in the
# gate-level runs, so no check may judge an output before reset acts.
bench-random: $(BENCH_CASES)
	$(call bench_runs,$(BENCH_POPPY) --two-state=random:$(BENCH_SEED) --two-state-module mantella_fmu,\
	    $(BENCH_DIR)/random-logs)

bench-clean:
	rm -rf $(BENCH_DIR)
