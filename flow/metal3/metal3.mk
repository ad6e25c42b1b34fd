# ============================================================================
# metal3.mk
# Release 1.3 single-candidate reject, metal-only on release 1.2
# ============================================================================

# The 1.3 sources are a copy of the frozen ones with the patches of 1.1 and
# then those of eco/metal3 applied. The change itself is a metal-only stage
# on the routed database of 1.2, and its results stand under METAL3_FLOW in
# the places of those of 1.0 under build/flow.
METAL3_DIR     = build/metal3
METAL3_SRC     = $(METAL3_DIR)/src
METAL3_FLOW    = $(METAL3_DIR)/flow
METAL3_PATCHES = $(ECO1_PATCHES) $(wildcard eco/metal3/rtl.patch eco/metal3/model.patch eco/metal3/bench.patch)
METAL3_DESIGN  = $(METAL3_SRC)/design.json
METAL3_RTL     = $(addprefix $(METAL3_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: metal3-sources metal3-synth metal3 metal3-mutants metal3-equivalence metal3-equivalence-fault metal3-coverage metal3-views metal3-release-views \
        $(addprefix metal3-,handoff liberty model-check chain-check hold-budget chain-hops hold-offset)

ifeq ($(BUILD),build/flow)

# ---------------------------------------------------------------- patched sources
METAL3_SOURCE_STAMP = $(METAL3_DIR)/sources.sha256

$(METAL3_SOURCE_STAMP): FORCE
	$(call stamp,$@,$(ECO1_SOURCES) $(METAL3_PATCHES) flow/eco1/design.py,)

$(METAL3_DESIGN): $(METAL3_SOURCE_STAMP)
	rm -rf $(METAL3_SRC)
	mkdir -p $(METAL3_SRC)
	cp -r rtl tb model tests design.json pytest.ini $(METAL3_SRC)/
	rm -rf $(METAL3_SRC)/tests/cases
	set -e; for patch in $(METAL3_PATCHES); do patch -d $(METAL3_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	cd $(METAL3_SRC) && $(PYTHON) tests/gen_cases.py
	$(PYTHON) flow/eco1/design.py --design design.json --root $(METAL3_SRC) --out $@

metal3-sources: $(METAL3_DESIGN)

# ---------------------------------------------------------------- synthesis of the 1.3 RTL
METAL3_SYNTH = $(METAL3_FLOW)/synth/$(DESIGN).v

metal3-synth: $(METAL3_DESIGN)
	$(MAKE) BUILD=$(METAL3_FLOW) RTL_FILES="$(METAL3_RTL)" synth

$(METAL3_SYNTH): metal3-synth ;

# ---------------------------------------------------------------- metal-only change on the routed 1.2 database
METAL3_STAGE   = $(METAL3_FLOW)/eco
METAL3_DB      = $(METAL3_STAGE)/7_eco.odb
METAL3_DEF     = $(METAL3_STAGE)/7_eco.def
METAL3_GDS     = $(METAL3_STAGE)/7_eco.gds
METAL3_NETLIST = $(METAL3_STAGE)/7_eco.v
METAL3_STAMP   = $(METAL3_STAGE)/inputs.sha256
METAL3_FILES   = tools/stage.tcl flow/metal3/reroute.tcl flow/metal3/splice.py flow/metal3/final.tcl flow/views.tcl flow/timing.tcl flow/gds_merge.py constraints/shift.sdc
METAL3_VARS    = $(LAYOUT_VERSION) $(CTS_CORNERS) $(CELL_GDS) $(GDS_LAYERS) $(GDS_MACRO_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(METAL3_STAMP): $(BASE2_FINAL_GDS) FORCE
	$(call stamp,$@,$(BASE2_DEF) $(BASE2_NETLIST) $(METAL3_FILES) $(SYNTH_SDC) $(LAYOUT_SDC),$(METAL3_VARS))

$(METAL3_DB): $(METAL3_STAMP) $(FAST_MACRO_LIBS)
	$(call run,$(METAL3_STAGE)/reroute.log,env STAGE_DIR=$(METAL3_STAGE) INPUT_DB=$(BASE2_DB) CORNERS="$(CTS_CORNERS)" \
	    $(call layout,flow/metal3/reroute.tcl))
	$(PYTHON) flow/metal3/splice.py --start $(BASE2_DEF) --patched $(METAL3_STAGE)/patched.def \
	    --routed $(METAL3_STAGE)/routed.def --nets $(METAL3_STAGE)/changed_nets.txt --out $(METAL3_DEF) \
	    | tee $(METAL3_STAGE)/splice.txt
	$(call run,$(METAL3_STAGE)/final.log,env STAGE_DIR=$(METAL3_STAGE) CORNERS="$(CTS_CORNERS)" \
	    $(call layout,flow/metal3/final.tcl))
	$(call timing,$@,$(METAL3_STAGE),extracted)

$(METAL3_GDS): $(METAL3_DB)
	$(call run,$(METAL3_STAGE)/gds.log,$(PYTHON_EXE) flow/gds_merge.py --def $(METAL3_DEF) --layers $(GDS_LAYERS) \
	    --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --macro-cells $(GDS_MACRO_CELLS) \
	    --top $(DESIGN) --out $@)

METAL3_FINAL_GDS = $(METAL3_FLOW)/final/$(DESIGN).gds

$(METAL3_FINAL_GDS): $(METAL3_GDS)
	@mkdir -p $(dir $@)
	cp $(METAL3_DEF) $(METAL3_FLOW)/final/$(DESIGN).def
	cp $(METAL3_NETLIST) $(METAL3_FLOW)/final/$(DESIGN).v
	cp $(METAL3_GDS) $@
	cp $(BASE2_STAGE)/stitch.txt $(METAL3_STAGE)/stitch.txt
	$(call run,$(METAL3_STAGE)/picture.log,$(PYTHON_EXE) flow/metal3/picture.py --def $(METAL3_DEF) \
	    --lefs $(CELL_LEFS) $(MACRO_LEFS) --spares $(BASE2_STAGE)/spares.txt --used $(METAL3_STAGE)/used_spares.txt \
	    --nets $(METAL3_STAGE)/changed_nets.txt --out $(METAL3_STAGE)/7_eco.png)

metal3: $(METAL3_FINAL_GDS)

# ---------------------------------------------------------------- spare coverage after the fix
# The used spares count as logic that needs spares of its own.
metal3-coverage: $(METAL3_FINAL_GDS)
	$(PYTHON) tests/spare_coverage.py --def $(METAL3_FLOW)/final/$(DESIGN).def --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	    --types $(sort $(SPARE_CELLS) $(SPARE_TIE)) --skip '$(SPARE_UNCOUNTED)' --distance $(SPARE_DISTANCE) \
	    --type-distance $(addsuffix =$(SPARE_FLOP_DISTANCE),$(filter SDF%,$(sort $(SPARE_CELLS)))) \
	    --used $(METAL3_STAGE)/used_spares.txt --take-out | tee $(METAL3_STAGE)/coverage.txt

# ---------------------------------------------------------------- views, models and analyses of 1.3
METAL3_MAKE = $(MAKE) BUILD=$(METAL3_FLOW) RTL_FILES="$(METAL3_RTL)" -o $(METAL3_DB) -o $(METAL3_GDS) -o $(METAL3_FINAL_GDS)

METAL3_VIEW_TARGETS = handoff liberty model-check chain-check hold-budget chain-hops hold-offset

$(addprefix metal3-,$(METAL3_VIEW_TARGETS)): metal3-%: $(METAL3_FINAL_GDS)
	$(METAL3_MAKE) $*

# ---------------------------------------------------------------- released views
# metal3-views writes the LEF and the Liberty models of both modes at SS, TT
# and FF from the hand-off views with a neutral first line, and
# metal3-release-views copies them into views/1.3 to be committed.
METAL3_VIEWS = $(METAL3_DIR)/views

metal3-views: metal3-handoff
	@mkdir -p $(METAL3_VIEWS)
	set -e; for file in $(BASE2_VIEW_FILES); do \
	    sed -e '1s|generated-by: .*\*/|generated by make metal3-views from the routed release 1.3 */|' \
	        -e '1s|^# generated-by: .*|# generated by make metal3-views from the routed release 1.3|' \
	        $(METAL3_FLOW)/handoff/$$file > $(METAL3_VIEWS)/$$file; \
	done
	@head -qn 1 $(addprefix $(METAL3_VIEWS)/,$(BASE2_VIEW_FILES))

metal3-release-views: metal3-views
	@mkdir -p views/1.3
	cp $(addprefix $(METAL3_VIEWS)/,$(BASE2_VIEW_FILES)) views/1.3/

# ---------------------------------------------------------------- equivalence with the 1.3 RTL
# The layout's logic comes from the synthesis of 1.1 and the spares, and
# the stages of the 1.3 synthesis give the checker no hints for it. The
# proof therefore takes two steps: the 1.3 synthesis against the 1.3 RTL,
# and the 1.3 layout against the 1.3 synthesis. The used spare flip-flops
# keep their names in the layout, and the check's copy of the netlist gives
# them the names of their RTL registers.
METAL3_EQUIVALENCE = $(METAL3_DIR)/equivalence
METAL3_REFERENCE   = $(METAL3_EQUIVALENCE)/reference/reference.v
METAL3_REGISTERS   = spare_6_4_sdfhx1_1=u_ctrl.reject_single$$_DFFE_PP_ spare_8_3_sdfhx1_0=u_ctrl.cfg_reject_single$$_DFFE_PP_

$(METAL3_REFERENCE): RTL_FILES = $(METAL3_RTL)
$(METAL3_REFERENCE): $(METAL3_DESIGN)
	@mkdir -p $(dir $@)
	$(call run,$(METAL3_EQUIVALENCE)/reference.log,$(call reference,$@))

$(METAL3_EQUIVALENCE)/synth/verdict.txt: $(METAL3_REFERENCE) $(METAL3_SYNTH) $(EQUIVALENCE_FILES)
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)inputs
	cp $(METAL3_REFERENCE) $(METAL3_REFERENCE).boxes $(dir $@)inputs/
	$(PYTHON) flow/remove_ports.py --netlist $(METAL3_SYNTH) --top $(DESIGN) $(addprefix --port ,$(SCAN_OUTPUTS)) \
	    --out $(dir $@)inputs/netlist.v
	cp -r $(METAL3_FLOW)/synth/stages $(dir $@)inputs/stages
	$(call equivalence_job,$(dir $@)job.yaml)
	$(call run,$(dir $@)equivalence.log,$(call equivalence,$(dir $@)))
	$(call equivalence_verdict,$(dir $@)equivalence.log) | tee $@

$(METAL3_EQUIVALENCE)/layout/verdict.txt: $(METAL3_EQUIVALENCE)/synth/verdict.txt $(METAL3_FINAL_GDS)
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)inputs
	cp $(METAL3_EQUIVALENCE)/synth/inputs/netlist.v $(dir $@)inputs/reference.v
	cp $(METAL3_REFERENCE).boxes $(dir $@)inputs/reference.v.boxes
	$(PYTHON) flow/remove_ports.py --netlist $(METAL3_NETLIST) --top $(DESIGN) $(addprefix --port ,$(SCAN_OUTPUTS)) \
	    $(addprefix --rename ,$(METAL3_REGISTERS)) --out $(dir $@)inputs/netlist.v
	$(call equivalence_netlist_job,$(dir $@)job.yaml)
	$(call run,$(dir $@)equivalence.log,$(call equivalence,$(dir $@)))
	$(call equivalence_verdict,$(dir $@)equivalence.log) | tee $@

$(METAL3_EQUIVALENCE)/verdict.txt: $(METAL3_EQUIVALENCE)/synth/verdict.txt $(METAL3_EQUIVALENCE)/layout/verdict.txt
	cat $^ > $@

# The layout step must fail on a netlist whose next state of
# reject_single takes the write enable and its complement swapped.
metal3-equivalence-fault: $(METAL3_EQUIVALENCE)/layout/verdict.txt
	@rm -rf $(METAL3_EQUIVALENCE)/fault
	@mkdir -p $(METAL3_EQUIVALENCE)/fault
	cp -r $(METAL3_EQUIVALENCE)/layout/inputs $(METAL3_EQUIVALENCE)/layout/job.yaml $(METAL3_EQUIVALENCE)/fault/
	sed -i -e '/spare_6_4_oai22x1_0 (/,/;/{s/\.A1(_12116_)/.A1(swap)/;s/\.B1(_12114_)/.B1(_12116_)/;s/\.A1(swap)/.A1(_12114_)/}' \
	    $(METAL3_EQUIVALENCE)/fault/inputs/netlist.v
	! cmp -s $(METAL3_EQUIVALENCE)/fault/inputs/netlist.v $(METAL3_EQUIVALENCE)/layout/inputs/netlist.v
	if $(call equivalence,$(METAL3_EQUIVALENCE)/fault) > $(METAL3_EQUIVALENCE)/fault/equivalence.log 2>&1; then \
	    status=0; else status=$$?; fi; \
	$(call equivalence_verdict,$(METAL3_EQUIVALENCE)/fault/equivalence.log); test $$status -eq 1

metal3-equivalence: $(METAL3_EQUIVALENCE)/verdict.txt

# ---------------------------------------------------------------- mutants of the changed lines
# The sign-off draw seldom lands on the few changed lines, so each of them
# gets its own mutants, all in one bench build and chosen at run time.
metal3-mutants: $(METAL3_DESIGN)
	$(PYTHON) tests/changed_mutants.py --mutants eco/metal3/mutants.txt --patch eco/metal3/mutants.patch \
	    --src $(METAL3_SRC) --out $(METAL3_DIR)/mutants --threads $(THREADS)

endif
