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
