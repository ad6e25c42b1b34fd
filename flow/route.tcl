# ============================================================================
# route.tcl
# Global route, repair, antennas and detailed route
# ============================================================================

set stage_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------- design
read_db $::env(INPUT_DB)
source flow/views.tcl
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------- global route
# Capacity is held back on the lower layers, where pin access crowds the
# tracks, and set here so that the placer never reads it.
foreach layer {M2 M3 M4 M5 M6 M7} adjustment $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -congestion_report_file $stage_dir/congestion.rpt \
    -verbose
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 3 -digits 1
}

# ---------------------------------------------------------------- repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_OPTIONS)
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 3 -digits 1
}
write_def $stage_dir/5_1_global.def

# ---------------------------------------------------------------- antennas
# The kit's technology LEF carries no antenna rules, so the check finds
# nothing and no diode is named. A diode cell in ANTENNA_DIODE turns the
# repair on.
check_antennas -report_file $stage_dir/antenna_global.rpt
if {$::env(ANTENNA_DIODE) ne ""} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin 30
    detailed_placement
    check_placement -verbose
}

# ---------------------------------------------------------------- detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $stage_dir/drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# ---------------------------------------------------------------- results
write_db  $stage_dir/5_route.odb
write_def $stage_dir/5_route.def
