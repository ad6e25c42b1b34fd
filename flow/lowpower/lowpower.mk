# ============================================================================
# lowpower.mk
# The low-power release: release 3.1
# ============================================================================

# Release 3.1 is release 3.0 with register clock gating. Its RTL is the
# grade's RTL with the patches of eco/lowpower applied to a copy, and its
# bench, model and cases stay those of 1.3.
LOWPOWER_DIR     = build/lowpower
LOWPOWER_SRC     = $(LOWPOWER_DIR)/src
LOWPOWER_DESIGN  = $(LOWPOWER_SRC)/design.json
LOWPOWER_PATCHES = $(wildcard eco/lowpower/rtl.patch)

.PHONY: lowpower-sources

ifeq ($(BUILD),build/flow)

# ---------------------------------------------------------------- design description
LOWPOWER_SOURCE_STAMP = $(LOWPOWER_DIR)/sources.sha256

$(LOWPOWER_SOURCE_STAMP): $(if $(wildcard $(GRADE1200_DESIGN)),,$(GRADE1200_DESIGN)) FORCE
	$(call stamp,$@,$(GRADE1200_DESIGN) $(GRADE1200_RTL) $(LOWPOWER_PATCHES) flow/grade1200/design.py \
	    $(GRADE1200_SDC_DIR)/func.sdc,$(GRADE1200_PERIOD))

$(LOWPOWER_DESIGN): $(LOWPOWER_SOURCE_STAMP)
	rm -rf $(LOWPOWER_SRC)
	mkdir -p $(LOWPOWER_SRC)
	cp -r $(GRADE1200_SRC)/rtl $(LOWPOWER_SRC)/
	set -e; for patch in $(LOWPOWER_PATCHES); do patch -d $(LOWPOWER_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	$(PYTHON) flow/grade1200/design.py --design $(GRADE1200_DESIGN) --period $(GRADE1200_PERIOD) \
	    --sdc $(GRADE1200_SDC_DIR)/func.sdc --rtl-from $(GRADE1200_SRC) --rtl-to $(LOWPOWER_SRC) --out $@

lowpower-sources: $(LOWPOWER_DESIGN)

LOWPOWER_RTL = $(patsubst $(GRADE1200_SRC)/%,$(LOWPOWER_SRC)/%,$(GRADE1200_RTL))

endif

ifeq ($(BUILD),build/flow)

# ---------------------------------------------------------------- release 3.1
# The build keeps the floorplan, pins, grid, spare grid and settings of 3.0
# and adds its own clock tree stage (gates moved to the centre of their
# registers, power recovery after repair), power recovery after the routed
# repair, and a hold pass at FF alone that ends with a check of setup, slew
# and capacitance at SS. Its GDS is written without dates.
LOWPOWER_FLOW  = $(LOWPOWER_DIR)/flow
LOWPOWER_FINAL = $(LOWPOWER_FLOW)/final/$(DESIGN)

# ---------------------------------------------------------------- trial
# A first build without spares and decap runs through the tree and the
# route, to measure what the tree and repair add in each decap tile of
# 3.1's own placement. The gated registers take hold cells where 3.0 had
# none, so 3.0's reserve does not fit 3.1.
LOWPOWER_TRIAL  = $(LOWPOWER_DIR)/trial/flow
LOWPOWER_GROWTH = flow/lowpower/spare_growth.txt

LOWPOWER_TRIAL_MAKE = $(MAKE) BUILD=$(LOWPOWER_TRIAL) RTL_FILES="$(LOWPOWER_RTL)" \
                      SYNTH_SDC=$(GRADE1200_SDC_DIR)/func.sdc LAYOUT_SDC=$(GRADE1200_SDC_DIR)/layout.sdc \
                      SDC_DIR=$(GRADE1200_SDC_DIR) SETUP_MARGIN=$(GRADE1200_SETUP_MARGIN) \
                      HOLD_MARGIN=$(GRADE1200_HOLD_MARGIN) CTS_SCRIPT=flow/lowpower/cts.tcl \
                      $(COMPACT_SETTINGS) UTILIZATION_TARGET=$(LOWPOWER_UTILIZATION)

.PHONY: lowpower-trial lowpower-growth

lowpower-trial: $(LOWPOWER_DESIGN)
	$(LOWPOWER_TRIAL_MAKE) place check picture cts grade1200-global route

lowpower-growth: lowpower-trial
	$(PYTHON) flow/grade1200/spare_reserve.py --placed $(LOWPOWER_TRIAL)/place/3_place.def \
	    --routed $(LOWPOWER_TRIAL)/route/5_route.def --lefs $(CELL_LEFS) $(MACRO_LEFS) --table $(LOWPOWER_GROWTH)

LOWPOWER_MAKE = $(MAKE) BUILD=$(LOWPOWER_FLOW) RTL_FILES="$(LOWPOWER_RTL)" \
                SYNTH_SDC=$(GRADE1200_SDC_DIR)/func.sdc LAYOUT_SDC=$(GRADE1200_SDC_DIR)/layout.sdc \
                SDC_DIR=$(GRADE1200_SDC_DIR) VIEWS_SDC=$(GRADE1200_SDC_DIR)/views.sdc \
                HANDOFF_LIMITS=signoff/$(DESIGN)_low_power.limits.toml SETUP_MARGIN=$(GRADE1200_SETUP_MARGIN) \
                HOLD_MARGIN=$(GRADE1200_HOLD_MARGIN) CTS_SCRIPT=flow/lowpower/cts.tcl ECO_SCRIPT=flow/lowpower/eco.tcl \
                ECO_SETUP_MARGIN=$(GRADE1200_ECO_MARGIN) ECO_HOLD_MARGIN=$(GRADE1200_ECO_HOLD_MARGIN) \
                ECO_FAST_HOLD_SCRIPT=flow/lowpower/eco_hold.tcl ECO_FAST_HOLD_MARGIN=7 GDS_NO_TIMESTAMPS=1 \
                ABSTRACT_SCRIPT=flow/grade1200/abstract.tcl CHAIN_PERIOD=833.3 \
                $(COMPACT_SETTINGS) $(COMPACT_SPARES) GRADE1200_DECAP_GROWTH=$(LOWPOWER_GROWTH) SPARES_SCRIPT=flow/lowpower/spares.tcl UTILIZATION_TARGET=$(LOWPOWER_UTILIZATION)

LOWPOWER_VIEW_TARGETS = synth floorplan place spares cts route finish eco equivalence picture check handoff liberty \
                        model-check chain-check hold-budget chain-hops hold-offset

.PHONY: lowpower lowpower-spare-checks $(addprefix lowpower-,$(LOWPOWER_VIEW_TARGETS))

lowpower: $(LOWPOWER_DESIGN)
	$(LOWPOWER_MAKE) eco equivalence picture check
	$(MAKE) lowpower-flow-checks

$(addprefix lowpower-,$(LOWPOWER_VIEW_TARGETS)): lowpower-%: $(LOWPOWER_DESIGN)
	$(LOWPOWER_MAKE) $*

lowpower-spare-checks: $(LOWPOWER_DESIGN)
	$(LOWPOWER_MAKE) grade1200-spare-coverage grade1200-spare-coverage-bad

# ---------------------------------------------------------------- utilization band
# 3.0 placed its cells at 5,895 um2 from 4,882 um2 of synthesis. The 3.1
# synthesis has 4,637 um2, so its placed cells come to about 5,649 um2, or
# 63.7% with the macros (specification, Section 19.6). The target lies 2.5
# points above that, as 3.0's did, and the flow's floorplan check then
# holds the placed layout to 63.2 to 67.7% and every stage under 67.7%.
# The band check holds the placed and routed layouts to the same band.
LOWPOWER_UTILIZATION = 66.2
LOWPOWER_BAND      = 63.2 67.7
LOWPOWER_BAD_BAND  = 64.0 68.5
LOWPOWER_BAND_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

define lowpower_band
	$(PYTHON) flow/lowpower/check_band.py --def $(1) --plan $(LOWPOWER_FLOW)/floorplan/floorplan.json \
	    --lefs $(LOWPOWER_BAND_LEFS) --band $(2) --stage $(3)
endef

lowpower-band-placed:
	$(call lowpower_band,$(LOWPOWER_FLOW)/place/3_place.def,$(LOWPOWER_BAND),placed) \
	    | tee $(LOWPOWER_FLOW)/place/check_band.txt

# The band of 3.0 must fail the placed layout of 3.1, whose cells are
# fewer (the failing case that gave 3.1 its own band), and a band above
# the routed layout must fail that one.
lowpower-band-bad:
	@for entry in "$(LOWPOWER_FLOW)/place/3_place.def:$(LOWPOWER_BAD_BAND):placed" \
	              "$(LOWPOWER_FINAL).def:68.6 70.0:routed"; do \
	    IFS=: read layout band stage <<< "$$entry"; \
	    test -f $$layout || { echo "no layout at $$layout"; exit 1; }; \
	    if $(PYTHON) flow/lowpower/check_band.py --def $$layout --plan $(LOWPOWER_FLOW)/floorplan/floorplan.json \
	        --lefs $(LOWPOWER_BAND_LEFS) --band $$band --stage $$stage; \
	    then echo "$$layout passed the band $$band, which it must fail"; exit 1; \
	    else echo "$$layout fails the band $$band, as it must"; fi; \
	done

# ---------------------------------------------------------------- flow checks
# The routed layout held to its band, the pins to the straps, the ECO's
# one-corner reports to setup at SS and the 7 ps hold margin at FF, and
# the feed points written from its DEF to the bump map of 3.0.
lowpower-flow-checks: lowpower-band-placed
	$(PYTHON) flow/compact/check_pin_straps.py --def $(LOWPOWER_FLOW)/floorplan/2_floorplan.def --tech-lef $(TECH_LEF) \
	    | tail -n 5 | tee $(LOWPOWER_FLOW)/floorplan/pin_straps.txt
	$(call lowpower_band,$(LOWPOWER_FINAL).def,$(LOWPOWER_BAND),routed) | tee $(LOWPOWER_FLOW)/final/check_band.txt
	$(PYTHON) flow/check_floorplan.py --def $(LOWPOWER_FINAL).def --plan $(LOWPOWER_FLOW)/floorplan/floorplan.json \
	    --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --stage routed | tee $(LOWPOWER_FLOW)/final/check_floorplan.txt
	$(PYTHON) flow/compact/eco_limits.py --timing $(LOWPOWER_FLOW)/eco/timing --min-setup 0 --min-hold 7
	$(PYTHON) flow/compact/bumps.py --power-mw $(COMPACT_POWER_MW) --volts $(COMPACT_VOLTS) \
	    --def $(LOWPOWER_FINAL).def --out $(LOWPOWER_DIR)/bumps.toml
	diff <(grep '^V' $(COMPACT_BUMPS_FILE)) <(grep '^V' $(LOWPOWER_DIR)/bumps.toml)
	@echo "the feed points of 3.1 equal those of 3.0"

# ---------------------------------------------------------------- released views
LOWPOWER_VIEWS = $(LOWPOWER_DIR)/views

.PHONY: lowpower-band-placed lowpower-band-bad lowpower-flow-checks lowpower-views lowpower-release-views \
        lowpower-lef-compare lowpower-lef-compare-bad lowpower-twins lowpower-final-equivalence lowpower-layout-picture

lowpower-views: lowpower-handoff
	@mkdir -p $(LOWPOWER_VIEWS)
	set -e; for file in $(BASE2_VIEW_FILES); do \
	    sed -e '1s|generated-by: .*\*/|generated by make lowpower-views from the routed release 3.1 */|' \
	        -e '1s|^# generated-by: .*|# generated by make lowpower-views from the routed release 3.1|' \
	        $(LOWPOWER_FLOW)/handoff/$$file > $(LOWPOWER_VIEWS)/$$file; \
	done
	@head -qn 1 $(addprefix $(LOWPOWER_VIEWS)/,$(BASE2_VIEW_FILES))

lowpower-release-views: lowpower-lef-compare lowpower-twins
	@mkdir -p views/3.1
	cp $(addprefix $(LOWPOWER_VIEWS)/,$(BASE2_VIEW_FILES)) views/3.1/

# 3.1 is a drop-in for 3.0: every pin's name, order, layer, width and place.
lowpower-lef-compare: lowpower-views
	$(PYTHON) tests/lef_compare.py --reference views/3.0/$(DESIGN).lef --candidate $(LOWPOWER_VIEWS)/$(DESIGN).lef \
	    | tee $(LOWPOWER_DIR)/lef_compare.txt

# A copy of the 3.1 LEF with chain_w_valid moved one track up must fail the
# comparison.
lowpower-lef-compare-bad: lowpower-views
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    pin = text.index("PIN chain_w_valid"); rect = text.index(" RECT ", pin) + 1; end = text.index(";", rect); \
	    x0, y0, x1, y1 = map(float, text[rect + 4:end].split()); \
	    open(sys.argv[2], "w").write(text[:rect] + f"RECT  {x0:g} {y0 + 0.048:g} {x1:g} {y1 + 0.048:g} " + text[end:])' \
	    $(LOWPOWER_VIEWS)/$(DESIGN).lef $(LOWPOWER_DIR)/moved_pin.lef
	@if $(PYTHON) tests/lef_compare.py --reference views/3.0/$(DESIGN).lef --candidate $(LOWPOWER_DIR)/moved_pin.lef \
	    > $(LOWPOWER_DIR)/lef_compare_bad.txt; then echo "the moved pin was not found"; exit 1; \
	else grep chain_w_valid $(LOWPOWER_DIR)/lef_compare_bad.txt; echo "a moved pin fails the comparison, as it must"; fi

lowpower-twins: lowpower-views
	$(PYTHON) flow/check_twins.py --lef $(LOWPOWER_VIEWS)/$(DESIGN).lef --macro $(DESIGN) | tee $(LOWPOWER_DIR)/twins.txt

lowpower-layout-picture: lowpower
	$(call run,$(LOWPOWER_FLOW)/eco/picture.log,$(PYTHON_EXE) flow/base2/picture.py --def $(LOWPOWER_FINAL).def \
	    --lefs $(CELL_LEFS) $(MACRO_LEFS) --spares $(LOWPOWER_FLOW)/spares/spares.txt --out $(LOWPOWER_FLOW)/eco/7_eco.png)

# ---------------------------------------------------------------- equivalence of the routed netlist
LOWPOWER_EQUIVALENCE = $(LOWPOWER_DIR)/equivalence

$(LOWPOWER_EQUIVALENCE)/verdict.txt: lowpower $(EQUIVALENCE_FILES)
	@rm -rf $@ $(LOWPOWER_EQUIVALENCE)/inputs
	@mkdir -p $(LOWPOWER_EQUIVALENCE)/inputs
	cp $(LOWPOWER_FLOW)/equivalence/inputs/reference.v $(LOWPOWER_FLOW)/equivalence/inputs/reference.v.boxes \
	    $(LOWPOWER_EQUIVALENCE)/inputs/
	$(PYTHON) flow/remove_ports.py --netlist $(LOWPOWER_FINAL).v --top $(DESIGN) $(addprefix --port ,$(SCAN_OUTPUTS)) \
	    --out $(LOWPOWER_EQUIVALENCE)/inputs/netlist.v
	cp -r $(LOWPOWER_FLOW)/synth/stages $(LOWPOWER_EQUIVALENCE)/inputs/stages
	$(call equivalence_job,$(LOWPOWER_EQUIVALENCE)/job.yaml)
	$(call run,$(LOWPOWER_EQUIVALENCE)/equivalence.log,$(call equivalence,$(LOWPOWER_EQUIVALENCE)))
	$(call equivalence_verdict,$(LOWPOWER_EQUIVALENCE)/equivalence.log) | tee $@

lowpower-final-equivalence: $(LOWPOWER_EQUIVALENCE)/verdict.txt

endif
