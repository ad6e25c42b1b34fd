# ============================================================================
# place.tcl
# Global placement, scan stitching and legal placement
# ============================================================================

set stage_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------- design
read_db $::env(INPUT_DB)
source flow/views.tcl
read_sdc $::env(LAYOUT_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
write_def $stage_dir/3_1_global.def

# ---------------------------------------------------------------- scan chains
source flow/scan_stitch.tcl

# ---------------------------------------------------------------- repair and legalization
buffer_ports
estimate_parasitics -placement

repair_design
global_connect
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- slow corner timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -digits 1 > $stage_dir/timing_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $stage_dir/timing_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# ---------------------------------------------------------------- constraint gaps
sta::with_output_to_variable gaps {check_setup -verbose}
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "the constraints leave gaps"
}

# ---------------------------------------------------------------- results
write_db  $stage_dir/3_place.odb
write_def $stage_dir/3_place.def

# Taps, end caps and fill carry no logic, so the netlist for the
# equivalence check leaves them out.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $stage_dir/3_place.v
