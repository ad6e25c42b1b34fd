# ============================================================================
# config.mk
# Flow settings of mantella_fmu by stage
# ============================================================================

# ---------------------------------------------------------------- design
export DESIGN        = mantella_fmu
export LANES        ?= 32
export THREADS      ?= 8
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

# ---------------------------------------------------------------- kit views
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      = $(PLATFORM_DIR)/lef
CELL_GROUPS  = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
               SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
slow_libs    = $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(1),$(CELL_GROUPS)))
fast_libs    = $(subst _SS_,_FF_,$(call slow_libs,$(1)))
typical_libs = $(subst _SS_,_TT_,$(call slow_libs,$(1)))

export MACROS      = fakeram7_256x256 fakeram_256x64 fakeram7_256x34
export TECH_LEF    = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS   = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                     $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_LEFS  = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export MACRO_LIBS  = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TRACKS_TCL  = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL      = $(PLATFORM_DIR)/setRC.tcl

# LVT and SLVT carry the logic. RVT is read for the boundary driver now and
# for hold buffers after the clock tree.
export SLOW_LIBS   = $(call slow_libs,LVT) $(call slow_libs,SLVT) $(call slow_libs,RVT)
export FAST_LIBS   = $(call fast_libs,LVT) $(call fast_libs,SLVT) $(call fast_libs,RVT)
export TYPICAL_LIBS = $(call typical_libs,LVT) $(call typical_libs,SLVT) $(call typical_libs,RVT)
export RCX_RULES   = $(PLATFORM_DIR)/rcx_patterns.rules

# ---------------------------------------------------------------- synthesis
export SYNTH_EFFORT   ?= medium
export SYNTH_SDC       = constraints/func.sdc
export LAYOUT_SDC      = constraints/layout.sdc
export DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
export SYNTH_DONT_USE  = $(DONT_USE) SDF* ICG*
export SLVT_MAX_PCT    = 32

# ---------------------------------------------------------------- floorplan
# The outline is fixed at RTL freeze from the routed cell area of run r05
# at the target utilization with macros counted (specification, Section 8.1).
export DIE_WIDTH          = 279.18
export DIE_HEIGHT         = 139.59
export CORE_MARGIN        = 1.08
export UTILIZATION_TARGET = 53
export OUTLINE_FROZEN     = 1

export BANK_CHANNEL     = 24.0
export CENTRE_GAP       = 50.0
export GATE_MACROS_X    = 60.0
export GATE_CHANNEL     = 18.5
export TRACKER_CHANNEL  = 20.0
export MACRO_HALO       = 2.16
export TAP_DISTANCE     = 25

# ---------------------------------------------------------------- pins
export CHAIN_PIN_LAYERS   = M4 M6
export WINDOW_PIN_LAYERS  = M5 M7
export CHAIN_PIN_PITCH    = 0.384
export WINDOW_PIN_PITCH   = 0.288
export PIN_LENGTH         = 0.120
export SOUTH_WINDOW_X     = 135.35
export NORTH_WINDOW_X     = 139.59

# ---------------------------------------------------------------- power grid
# Each strap set is width, spacing between VSS and VDD, pitch and offset, in um.
export PDN_M5      = 0.120 0.072  4.32 1.08
export PDN_M6      = 0.288 0.096  8.64 1.08
export PDN_M7      = 0.544 0.128 17.28 2.16
export PDN_M8      = 1.600 1.000 17.28 2.16
export PDN_M9      = 1.600 1.000 17.28 4.32
export PDN_PIN_LAYER = M9

# ---------------------------------------------------------------- placement
export PLACE_DENSITY     = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MAX_SUPPLY_LAYER  = M9

# ---------------------------------------------------------------- clock tree
# Corners timed together from the tree on. The skew limit is the tree
# builder's, below the plan's 60 ps so that routing has room.
export CTS_CORNERS       = slow fast
export CTS_MAX_SKEW      = 40
export CTS_BUFFERS       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER   = BUFx24_ASAP7_75t_L
export CTS_TRUNK_BUFFER  = BUFx24_ASAP7_75t_L
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_LEVELS = 2
export SRAM_CLOCK_REACH  = 20
export SRAM_CLOCK_DELAY  = BUFx4_ASAP7_75t_L
export HOLD_MARGIN       = 5
export HOLD_BUFFERS      = */BUFx2_ASAP7_75t_R */BUFx3_ASAP7_75t_R */BUFx4_ASAP7_75t_R */HB1xp67_ASAP7_75t_R \
                           */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R
export SETUP_MARGIN      = 5

# ---------------------------------------------------------------- routing
# Global routing capacity kept back on each layer, M2 to M7.
export ROUTE_ADJUSTMENTS = 0.40 0.30 0.20 0.15 0.10 0.10
export ROUTE_ITERATIONS  = 64
export ANTENNA_DIODE     =

# ---------------------------------------------------------------- finishing
# Decap cells carry metal that can break spacing to routed wires, so the
# routed layout is filled with plain filler cells only. Each gap takes the
# filler of its neighbours' threshold implant.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL \
                    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export CELL_GDS   = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LRS]*_220121a.gds)
export GDS_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyt

# The kit ships no layout for its SRAMs, so their cells stay empty
# placeholders for the memory's own layout, as in the kit's own flow.
export GDS_MACRO_CELLS = empty

# ---------------------------------------------------------------- ECO
# Sign-off read FF hold up to 4.7 ps worse than the flow's extraction at
# the 200 ends nearest to failing in run r07. The ECO pads every end below
# that difference, rounded up, plus 2 ps to keep at sign-off, in ps
# (specification, Section 9.1).
export ECO_HOLD_MARGIN = 7

# ---------------------------------------------------------------- scan
export SCAN_CHAINS        = 16
export SCAN_MAX_LENGTH    = 800
export SCAN_FABRIC_CHAIN  = 15
export SCAN_FABRIC_CLOCK  = hclk
export SCAN_OUTPUTS       = scan_out

# ---------------------------------------------------------------- equivalence
# Wall-clock limit of the proof in seconds. A pass takes well under a minute,
# and a faulty netlist can run to the limit without an answer.
export EQUIVALENCE_WALL   = 480
