# ============================================================================
# spares.mk
# Spare clusters and decap of the 1.2 GHz grade
# ============================================================================

# The grade places its spares and decap on its own placement, before the
# clock tree, so that the tree balances the spare flops and the router and
# repair see every cell. The names of release 1.2 (SPARE_*, DECAP_*) stay
# with its own stage, and the grade's settings are handed to this stage
# alone.
ifeq ($(GRADE1200_SPARES),1)

# ---------------------------------------------------------------- spare cells
# A spare gate put into a path adds about 1.73 d + 0.0102 d^2 ps at SS for
# d um of reach (specification, Section 15.2). Held under 8% of the
# 833.3 ps period, 66.7 ps, that gives d = 32.3 um. A spare flop adds one
# way to the path into it and one to the path out of it, each in its own
# cycle, so its reach is twice that. Every cell must stay in reach with
# any one spare of a type taken out (Section 16.5).
GRADE1200_SPARE_GRID          = 10 5
GRADE1200_SPARE_CELLS         = INVx1_ASAP7_75t_L INVx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                                NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L \
                                OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L \
                                SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
GRADE1200_SPARE_TIE           = TIELOx1_ASAP7_75t_L
GRADE1200_SPARE_TIE_LOADS     = 13
GRADE1200_SPARE_DISTANCE      = 32.3
GRADE1200_SPARE_FLOP_DISTANCE = 64.6
GRADE1200_SPARE_MIN_LOGIC     = 10
GRADE1200_SPARE_UNCOUNTED     = ^(BUF|INV|HB|CKINV|TIE)
GRADE1200_SPARE_FABRIC_FLOPS  = 2
GRADE1200_SPARE_PASSES        = 6

# ---------------------------------------------------------------- decap
# The charge rule of Section 15.3 at the grade's clock, with the SRAM power
# scaled to it. Filler goes in after routing.
GRADE1200_DECAP_TILE          = 10
GRADE1200_DECAP_SIZES         = x10 x6 x4 x2 x1
GRADE1200_DECAP_ACTIVITY      = 0.1
GRADE1200_DECAP_CHARGE_SHARE  = 0.95
GRADE1200_SUPPLY_VOLTAGE      = 0.63
GRADE1200_CLOCK_RATE          = 1.2e9
GRADE1200_SRAM_POWER          = fakeram7_256x256 2.25 fakeram_256x64 0.675 fakeram7_256x34 0.675

# Each decap tile keeps free sites for the cells that the tree and the
# repair add to it later. The growth table holds what they added in each
# tile of the grade's flow run without this stage (placement, tree and
# route at the grade's margins, 33,963 placed cells): 241.4 um2 in 148
# tiles, up to 12.0 um2 beside the south pin window, where the keypoint
# inputs take their hold buffers. A tile keeps 1.5 times its growth plus
# 3 um2, about 13 leaf buffers. In four builds of the grade no decap tile
# grew by more than 1.5 times its table figure plus 2.2 um2, since the
# repair puts its cells a little elsewhere from run to run. With 2 um2 the
# tree builder found too little room for its leaves in three of four runs,
# built about 330 leaves in place of 430, and put about 30 ps on the
# insertion. The reserve is kept in pieces of at least one BUFx12, the
# tree's widest leaf. Sites within 4 um of an SRAM clock pin get no decap,
# because the tree stage puts the SRAM's clock buffer there. A floor of
# 3 um2 left the repair too little room beside the gate and array logic,
# which lost 10 to 20 ps in every class (ECO setup +7.9 ps), and 6 um2 kept
# +40.7 ps with 10 pF less decap (run r18).
GRADE1200_DECAP_GROWTH          = flow/grade1200/spare_growth.txt
GRADE1200_DECAP_MARGIN          = 1.5
GRADE1200_DECAP_FLOOR           = 6.0
GRADE1200_DECAP_CHUNK           = 0.864
GRADE1200_DECAP_CLOCK_CLEARANCE = 4.0

# ---------------------------------------------------------------- stage
SPARES_DIR     = $(BUILD)/spares
SPARES_DB      = $(SPARES_DIR)/3_spares.odb
SPARES_DEF     = $(SPARES_DIR)/3_spares.def
SPARES_NETLIST = $(SPARES_DIR)/3_spares.v
SPARES_STAMP   = $(SPARES_DIR)/inputs.sha256
SPARES_SCRIPT ?= flow/grade1200/spares.tcl
SPARES_FILES   = tools/stage.tcl $(SPARES_SCRIPT) flow/grade1200/spare_plan.py flow/views.tcl \
                 $(GRADE1200_DECAP_GROWTH)
SPARES_VARS    = $(LAYOUT_VERSION) $(GRADE1200_SPARE_GRID) $(GRADE1200_SPARE_CELLS) $(GRADE1200_SPARE_TIE) \
                 $(GRADE1200_SPARE_TIE_LOADS) $(GRADE1200_SPARE_DISTANCE) $(GRADE1200_SPARE_FLOP_DISTANCE) \
                 $(GRADE1200_SPARE_MIN_LOGIC) $(GRADE1200_SPARE_UNCOUNTED) $(GRADE1200_SPARE_FABRIC_FLOPS) \
                 $(GRADE1200_SPARE_PASSES) $(GRADE1200_DECAP_TILE) $(GRADE1200_DECAP_SIZES) $(GRADE1200_DECAP_ACTIVITY) \
                 $(GRADE1200_DECAP_CHARGE_SHARE) $(GRADE1200_DECAP_MARGIN) $(GRADE1200_DECAP_FLOOR) \
                 $(GRADE1200_DECAP_CHUNK) $(GRADE1200_DECAP_CLOCK_CLEARANCE) $(GRADE1200_SUPPLY_VOLTAGE) \
                 $(GRADE1200_CLOCK_RATE) $(GRADE1200_SRAM_POWER) $(MACRO_HALO) $(SCAN_CHAINS) $(SCAN_MAX_LENGTH) \
                 $(SCAN_FABRIC_CHAIN) $(SCAN_FABRIC_CLOCK) $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# The stage reads the grade's settings under the names of release 1.2.
SPARES_SETTINGS = SPARE_GRID="$(GRADE1200_SPARE_GRID)" SPARE_CELLS="$(GRADE1200_SPARE_CELLS)" \
                  SPARE_TIE=$(GRADE1200_SPARE_TIE) SPARE_TIE_LOADS=$(GRADE1200_SPARE_TIE_LOADS) \
                  SPARE_DISTANCE=$(GRADE1200_SPARE_DISTANCE) SPARE_FLOP_DISTANCE=$(GRADE1200_SPARE_FLOP_DISTANCE) \
                  SPARE_MIN_LOGIC=$(GRADE1200_SPARE_MIN_LOGIC) SPARE_UNCOUNTED='$(GRADE1200_SPARE_UNCOUNTED)' \
                  SPARE_FABRIC_FLOPS=$(GRADE1200_SPARE_FABRIC_FLOPS) SPARE_PASSES=$(GRADE1200_SPARE_PASSES) \
                  DECAP_TILE=$(GRADE1200_DECAP_TILE) DECAP_SIZES="$(GRADE1200_DECAP_SIZES)" \
                  DECAP_ACTIVITY=$(GRADE1200_DECAP_ACTIVITY) DECAP_CHARGE_SHARE=$(GRADE1200_DECAP_CHARGE_SHARE) \
                  DECAP_GROWTH=$(GRADE1200_DECAP_GROWTH) DECAP_MARGIN=$(GRADE1200_DECAP_MARGIN) \
                  DECAP_FLOOR=$(GRADE1200_DECAP_FLOOR) DECAP_CHUNK=$(GRADE1200_DECAP_CHUNK) \
                  DECAP_CLOCK_CLEARANCE=$(GRADE1200_DECAP_CLOCK_CLEARANCE) \
                  SUPPLY_VOLTAGE=$(GRADE1200_SUPPLY_VOLTAGE) \
                  CLOCK_RATE=$(GRADE1200_CLOCK_RATE) SRAM_POWER="$(GRADE1200_SRAM_POWER)" PYTHON=$(PYTHON)

$(SPARES_STAMP): $(PLACE_DB) FORCE
	$(call stamp,$@,$(PLACE_DEF) $(SPARES_FILES) $(SYNTH_SDC) $(LAYOUT_SDC),$(SPARES_VARS))

$(SPARES_DB): $(SPARES_STAMP)
	$(call run,$(SPARES_DIR)/spares.log,env STAGE_DIR=$(SPARES_DIR) INPUT_DB=$(PLACE_DB) $(SPARES_SETTINGS) \
	    $(call layout,$(SPARES_SCRIPT)))
	@grep -E '^(spare|decap|coverage pass)' $(SPARES_DIR)/spares.log
	$(PYTHON) flow/cell_report.py --def $(SPARES_DEF) --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	    --slvt-max $(SLVT_MAX_PCT) | tee $(SPARES_DIR)/cell_report.txt

# The clock tree is built on the spare stage's database. The tree's stamp
# rule took its input when the Makefile was read, so the stage is named
# here as its prerequisite as well.
CTS_INPUT_DB  = $(SPARES_DB)
CTS_INPUT_DEF = $(SPARES_DEF)
$(CTS_STAMP): $(SPARES_DB)

.PHONY: spares grade1200-spare-coverage grade1200-spare-coverage-bad

spares: $(SPARES_DB)

# ---------------------------------------------------------------- coverage
# Every logic gate and register in reach of a spare of each type with any
# one spare taken out, and no tie over its inputs. The copy without one
# cluster must fail the same check, or the check proves nothing.
GRADE1200_SPARE_TYPES = $(sort $(GRADE1200_SPARE_CELLS) $(GRADE1200_SPARE_TIE))
GRADE1200_COVERAGE    = $(PYTHON) tests/spare_coverage.py --lefs $(CELL_LEFS) $(MACRO_LEFS) \
                        --types $(GRADE1200_SPARE_TYPES) --skip '$(GRADE1200_SPARE_UNCOUNTED)' \
                        --distance $(GRADE1200_SPARE_DISTANCE) \
                        --type-distance $(addsuffix =$(GRADE1200_SPARE_FLOP_DISTANCE),$(filter SDF%,$(GRADE1200_SPARE_TYPES))) \
                        --take-out --require-take-out --tie-loads $(GRADE1200_SPARE_TIE_LOADS)
GRADE1200_BAD_CLUSTER = spare_4_2

grade1200-spare-coverage: $(SPARES_DB) tests/spare_coverage.py
	$(GRADE1200_COVERAGE) --def $(SPARES_DEF) | tee $(SPARES_DIR)/coverage.txt

grade1200-spare-coverage-bad: $(SPARES_DB) tests/spare_coverage.py
	awk -v cluster='$(GRADE1200_BAD_CLUSTER)' \
	    '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	     inside && $$1 == "-" && $$2 ~ ("^" cluster "_[a-z0-9]+_[0-9]+$$") { removed++; next } \
	     { print } END { print removed + 0 > "/dev/stderr" }' \
	    $(SPARES_DEF) > $(SPARES_DIR)/coverage_bad.def 2> $(SPARES_DIR)/coverage_bad.removed
	@test "$$(cat $(SPARES_DIR)/coverage_bad.removed)" -gt 0 || \
	    { echo "the copy lacks no cell of $(GRADE1200_BAD_CLUSTER)"; exit 1; }
	@echo "$(GRADE1200_BAD_CLUSTER): $$(cat $(SPARES_DIR)/coverage_bad.removed) cells taken out of the copy"
	@status=0; $(GRADE1200_COVERAGE) --def $(SPARES_DIR)/coverage_bad.def > $(SPARES_DIR)/coverage_bad.txt || status=$$?; \
	    grep -E '^(spare coverage|coverage with one spare taken out|tie fan-out):' $(SPARES_DIR)/coverage_bad.txt || true; \
	    if [ $$status -eq 1 ] && grep -qE '^(spare coverage|coverage with one spare taken out): FAIL' $(SPARES_DIR)/coverage_bad.txt; \
	    then echo "the copy without $(GRADE1200_BAD_CLUSTER) fails the coverage check, as it must"; \
	    else echo "the copy without $(GRADE1200_BAD_CLUSTER) was not failed by the coverage check (exit $$status)"; exit 1; fi

endif
