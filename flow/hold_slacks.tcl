# ============================================================================
# hold_slacks.tcl
# Hold slack of every timed end at one corner
# ============================================================================

read_db $::env(INPUT_DB)
source flow/views.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out [format "%s\t%.3f" [get_full_name [[$end path] pin]] [expr {1e12 * [$end slack]}]]
}
close $out
