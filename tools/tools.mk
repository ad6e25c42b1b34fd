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

# laypnr's hold repair also pads ends that already meet the margin, which
# took 1,115 buffers on the routed layout where 37 ends missed, and 1,195 on
# the global routes of run r07 where 33 missed. Every hold repair passes
# these options to limit it to the ends that miss.
export HOLD_OPTIONS     = -hold_missed_only
export ECO_HOLD_OPTIONS = $(HOLD_OPTIONS)

# ---------------------------------------------------------------- viewer
# Pictures come from OpenROAD, which reads the DEF that laypnr writes.
VIEWER             = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# ---------------------------------------------------------------- equivalence
# gatesyn writes the reference from the RTL, parameters and libraries of
# synthesis, without the scan outputs, which the RTL ties to 0.
# $(call reference,FILE) also writes FILE.boxes and FILE.findings.
reference          = gatesyn ref --threads $(THREADS) --top $(DESIGN) -G LANES=$(LANES) \
                     $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
                     --findings $(1).findings -o $(1) $(RTL_FILES)

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in inputs/ below.
# Only exit 0 passes. A faulty netlist can end as 2 (no answer) once the
# wall budget is spent, and that fails the target too.
# $(call equivalence_job,FILE) fills the job template into FILE.
# $(call equivalence,FOLDER) runs the job in FOLDER.
# $(call equivalence_verdict,LOG) prints the verdict line of a run.
EQUIVALENCE_JOB      = tools/equivalence.yaml
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
empty               :=
space               := $(empty) $(empty)
comma               := ,
liberty_list         = $(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS) $(MACRO_LIBS)))
equivalence_job      = sed -e 's|@TOP@|$(DESIGN)|' -e 's|@LIBERTY_FILES@|$(liberty_list)|' \
                       -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIVALENCE_WALL)|' $(EQUIVALENCE_JOB) > $(1)
# Between two netlists the synthesis stages give no hints.
equivalence_netlist_job = $(call equivalence_job,$(1)) && sed -i '/^hints:/d' $(1)
equivalence          = (cd "$$(realpath $(1))" && eqcheck --config job.yaml)
equivalence_verdict  = grep -o 'Verdict: .*' $(1)
