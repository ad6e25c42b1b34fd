# ============================================================================
# checks.mk
# Reset, scan and abstract checks of the placed macro
# ============================================================================

# This file is included at the end of the Makefile, after the stage
# variables. The checks read the placed views where they lie and never
# start a layout stage: run make place first.

CHECK_DIR      ?= build/checks
CHECK_SEED     ?= 1
CHECK_THREADS  ?= 3
CELL_MODELS     = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS    = $(sort $(wildcard tb/models/fakeram*.sv))
XCHECK_RTL     ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(PLACE_NETLIST)
SCAN_NETLIST   ?= $(PLACE_NETLIST)
SCAN_STITCH    ?= $(PLACE_DIR)/place.log
LEF_VIEW       ?= $(BUILD)/views/$(DESIGN).lef

.PHONY: xcheck xcheck-rtl xcheck-netlist scan-shift lef twins

# ---------------------------------------------------------------- simulator
# The kit's models exist only as RVT cells, with the pins of every flavour,
# so the netlist is simulated from a copy with its cells renamed to RVT.
# $(call simulate,FILES,TOP,CACHE,LOG,PLUSARGS) runs four-state and fails
# unless the run exits 0 with a passing verdict line.
rvt_netlist = test -n "$(CELL_MODELS)" || { echo "no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }; \
              sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(1) > $(2)
simulate    = @mkdir -p $(dir $(4)); \
              start=$$(date +%s.%N); \
              status=0; \
              poppy sim $(1) --top $(2) --seed $(CHECK_SEED) --threads $(CHECK_THREADS) \
                  --build-threads $(CHECK_THREADS) --cache $(3) $(5) > $(4) 2>&1 || status=$$?; \
              verdict=$$(grep -E '(XCHECK|SCAN) (PASS|FAIL)' $(4) | tail -n 1); \
              printf '%-32s %6.2f s  %s\n' $(4) $$(echo "$$(date +%s.%N) - $$start" | bc) \
                  "$${verdict:-no verdict, see $(4)}"; \
              case "$$verdict" in *PASS*) [ $$status -eq 0 ] ;; *) false ;; esac \
                  || { tail -n 20 $(4); exit 1; }

# ---------------------------------------------------------------- reset check
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: tests/xcheck_tb.sv $(XCHECK_RTL) $(BENCH_MODELS)
	$(call simulate,tests/xcheck_tb.sv $(XCHECK_RTL) $(BENCH_MODELS),xcheck_tb,$(CHECK_DIR)/poppy/xcheck-rtl,\
	    $(CHECK_DIR)/xcheck/rtl.log,)

xcheck-netlist: tests/xcheck_tb.sv $(XCHECK_NETLIST) $(MACRO_MODELS)
	@mkdir -p $(CHECK_DIR)/xcheck
	@$(call rvt_netlist,$(XCHECK_NETLIST),$(CHECK_DIR)/xcheck/netlist.v)
	$(call simulate,tests/xcheck_tb.sv $(CHECK_DIR)/xcheck/netlist.v $(CELL_MODELS) $(MACRO_MODELS),xcheck_tb,\
	    $(CHECK_DIR)/poppy/xcheck-netlist,$(CHECK_DIR)/xcheck/netlist.log,-nospecify)

# ---------------------------------------------------------------- scan shift
SCAN_TABLE = $(CHECK_DIR)/scan/chains.hex

$(SCAN_TABLE): tests/scan_chains.py $(SCAN_NETLIST) $(SCAN_STITCH)
	@mkdir -p $(dir $@)
	$(PYTHON) tests/scan_chains.py --netlist $(SCAN_NETLIST) --stitch-log $(SCAN_STITCH) --chains $(SCAN_CHAINS) \
	    --out $@ | tee $(CHECK_DIR)/scan/chains.txt

scan-shift: $(SCAN_TABLE) tests/scan_shift_tb.sv $(SCAN_NETLIST) $(MACRO_MODELS)
	@$(call rvt_netlist,$(SCAN_NETLIST),$(CHECK_DIR)/scan/netlist.v)
	$(call simulate,tests/scan_shift_tb.sv $(CHECK_DIR)/scan/netlist.v $(CELL_MODELS) $(MACRO_MODELS),scan_shift_tb,\
	    $(CHECK_DIR)/poppy/scan,$(CHECK_DIR)/scan/shift.log,-nospecify +chains=$(SCAN_TABLE))
	@grep '^chain' $(CHECK_DIR)/scan/shift.log

# ---------------------------------------------------------------- abstract and twins
# The placed DEF stands for the database here, since the database is the
# target of the placement rule and would start that stage.
$(LEF_VIEW): $(PLACE_DEF) flow/abstract.tcl
	$(call run,$(dir $@)abstract.log,env INPUT_DB=$(PLACE_DB) LEF=$@ $(call layout,flow/abstract.tcl))

lef: $(LEF_VIEW)

twins: $(LEF_VIEW) flow/check_twins.py
	$(PYTHON) flow/check_twins.py --lef $(LEF_VIEW) --macro $(DESIGN) | tee $(dir $(LEF_VIEW))twins.txt
