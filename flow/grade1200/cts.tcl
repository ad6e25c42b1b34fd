# ============================================================================
# cts.tcl
# Global route after the clock tree of a trial
# ============================================================================

# The flow's stage list names the end checks of a stage by its script's
# name and has none for a global route alone. This stage takes the name of
# the clock tree stage, whose checks (placement, grid, clocks, constraints)
# are those that a design without detailed routes can meet.
set stage_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------- design
read_db $::env(INPUT_DB)
source flow/views.tcl
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------- global route
# Capacity is held back as in the released route stage, so that the trial
# meets the congestion that the released flow would. Nothing is repaired,
# so the timing reports show the tree's result on global routes.
foreach layer {M2 M3 M4 M5 M6 M7} adjustment $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -congestion_report_file $stage_dir/congestion.rpt \
    -verbose
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 3 -digits 1
}
report_design_area

# ---------------------------------------------------------------- results
write_db  $stage_dir/5_1_global.odb
write_def $stage_dir/5_1_global.def
