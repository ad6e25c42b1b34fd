# ============================================================================
# stage.tcl
# laypnr entry for the flow's layout stages
# ============================================================================

# Under --no-guess a run ends on the checks named here. Hold and the clock
# limits are left to the stages after the clock tree, since placement times
# ideal clocks on unbuffered clock nets.
switch -- [file rootname [file tail $::env(STAGE_SCRIPT)]] {
    floorplan { check_run {power_grid} }
    place     { check_run {placement power_grid clocked timed} }
}

source $::env(STAGE_SCRIPT)
