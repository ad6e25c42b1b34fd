# ============================================================================
# liberty.tcl
# Liberty timing model of the routed macro at one corner
# ============================================================================

set model  $::env(OUT)
file mkdir [file dirname $model]

# ---------------------------------------------------------------- design
# Each session loads one corner alone (CORNER). With several corners
# loaded, the fast model takes the slow clock-to-output.
read_db $::env(INPUT_DB)
source flow/views.tcl

# ---------------------------------------------------------------- parasitics
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set spef [file rootname $model].spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

# ---------------------------------------------------------------- constraints
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- model
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(DESIGN) $model
