# ============================================================================
# tools.mk
# Tool commands and flags for the make flow
# ============================================================================

# ---------------------------------------------------------------- synthesis
# gatesyn runs tools/synth.tcl with the settings of flow/config.mk in its
# environment. The script writes the netlist and its reports into SYNTH_DIR.
SYNTHESIS          = gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTHESIS_SCRIPT   = tools/synth.tcl

# ---------------------------------------------------------------- layout
# laypnr takes OpenROAD's command line and Tcl. Its databases are its own, so
# every stage also writes DEF for the open tools.
# $(call layout,SCRIPT) runs one stage through tools/stage.tcl, which names
# the checks that end it. --no-guess makes a constraint that matches nothing
# an error.
layout             = env STAGE_SCRIPT=$(1) laypnr -no_init -no_splash -threads $(THREADS) --no-guess \
                     -exit tools/stage.tcl
LAYOUT_VERSION    := $(shell laypnr -version 2>/dev/null | head -1)

# ---------------------------------------------------------------- viewer
# Pictures come from OpenROAD, which reads the DEF that laypnr writes.
VIEWER             = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
