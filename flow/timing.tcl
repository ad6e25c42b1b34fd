# ============================================================================
# timing.tcl
# Setup, hold and clock reports of one mode and corner
# ============================================================================

set report_dir $::env(REPORT_DIR)
set mode       $::env(MODE)
set corner     $::env(CORNER)
set name       ${mode}_${corner}
file mkdir $report_dir

# ---------------------------------------------------------------- design
read_db $::env(INPUT_DB)
source flow/views.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1

# ---------------------------------------------------------------- parasitics
# Placement and global routes are estimated. A detailed route is extracted,
# and the timer reads the result back.
switch -- $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    extracted {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $report_dir/$name.spef
        read_spef $report_dir/$name.spef
    }
}

read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $report_dir/$name.sdc

# ---------------------------------------------------------------- paths
report_checks -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded > $report_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded > $report_dir/${name}_hold.rpt

# ---------------------------------------------------------------- summary
proc reported {command} {
    with_output_to_variable text $command
    lindex $text end
}

set summary [open $report_dir/${name}_summary.txt w]
puts $summary [format "%-6s %-5s setup WNS %8s ps  TNS %10s ps  hold WNS %8s ps  TNS %10s ps" $mode $corner \
    [reported {report_worst_slack -max -digits 1}] [reported {report_tns -max -digits 1}] \
    [reported {report_worst_slack -min -digits 1}] [reported {report_tns -min -digits 1}]]

# ---------------------------------------------------------------- clock arrival
# Insertion and spread are taken at the registers' and the SRAMs' clock pins
# alike, without derates, midway between the early and the late arrival.
proc pin_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_pins [get_pins [$inst getName]/clk] }
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set arrivals {}
    set srams {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[sta::is_clock [lindex [get_pins -of_objects [$pin instance] -filter "direction == output"] 0]]} continue
        set arrival [pin_arrival $pin $clock_name]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    foreach pin $sram_pins {
        set arrival [pin_arrival $pin $clock_name]
        if {$arrival eq ""} continue
        lappend arrivals $arrival
        lappend srams [format %.1f $arrival]
    }
    if {![llength $arrivals]} continue
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $summary [format "%-6s %-5s clock %-4s pins %5d  insertion %6.1f to %6.1f ps  spread %5.1f ps  SRAMs %s" \
        $mode $corner $clock_name [llength $arrivals] $low $high [expr {$high - $low}] $srams]
}
close $summary
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_limits.rpt
