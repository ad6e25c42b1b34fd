# ============================================================================
# ss_check.tcl
# Setup, slew and load limits at SS alone
# ============================================================================

set check_dir  $::env(STAGE_DIR)
set check_mode [file rootname [file tail $::env(MODE_SDC)]]
set check_name ss_check_$check_mode
file mkdir $check_dir

# ---------------------------------------------------------------- design
set ::env(CORNER) slow
read_db $::env(INPUT_DB)
source flow/views.tcl
set ::clock_tree_built 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------- parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $check_dir/$check_name.spef
read_spef $check_dir/$check_name.spef

read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- reports
report_checks -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded \
    > $check_dir/${check_name}_setup.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $check_dir/${check_name}_limits.rpt
report_check_types -max_slew -max_capacitance -digits 1

# ---------------------------------------------------------------- figures
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set setup_ends 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path_end slack] < 0} { incr setup_ends }
}
set slew_pins [sta::max_slew_violation_count]
set load_pins [sta::max_capacitance_violation_count]

set summary [format "%-5s slow  setup WNS %8.1f ps  TNS %10.1f ps  %5d ends failing  max slew %4d pins  max capacitance %4d pins" \
    $check_mode $setup_wns $setup_tns $setup_ends $slew_pins $load_pins]
set out [open $check_dir/$check_name.txt w]
puts $out $summary
close $out
puts $summary

set failures {}
if {$setup_ends > 0 || $setup_wns < 0} {
    lappend failures "setup fails at $setup_ends ends (WNS [format %.1f $setup_wns] ps)"
}
if {$slew_pins > 0} { lappend failures "$slew_pins pins over their max slew" }
if {$load_pins > 0} { lappend failures "$load_pins pins over their max capacitance" }
if {[llength $failures]} {
    error "SS check of $check_mode failed: [join $failures {, }]; see $check_dir/${check_name}_setup.rpt and ${check_name}_limits.rpt"
}
puts "SS check of $check_mode passed"
