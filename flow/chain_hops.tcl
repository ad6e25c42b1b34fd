# ============================================================================
# chain_hops.tcl
# Placement and setup slack of the chain's register stages
# ============================================================================

set out [open $::env(OUT) w]

# ---------------------------------------------------------------- design
read_db $::env(INPUT_DB)
source flow/views.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- stages
# Each stage is named by the prefix of its flip-flops.
set stages {
    west  u_chain.west_beat
    store u_chain.g_store
    head  u_chain.head_beat
    east  u_chain.east_beat
}

proc stage_insts {prefix} {
    lmap inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string first "${prefix}\[" $name] != 0 && [string first "${prefix}\\\[" $name] != 0} continue
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        set inst
    }
}

puts $out "Stage     flops   centre x (um)   x range (um)     centre y (um)"
dict for {stage prefix} $stages {
    set xs {}
    set ys {}
    foreach inst [stage_insts $prefix] {
        lassign [$inst getLocation] x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
    }
    if {![llength $xs]} { error "no flip-flop of stage $stage ($prefix)" }
    set count [llength $xs]
    puts $out [format "%-8s %6d   %12.1f   %6.1f to %6.1f   %12.1f" $stage $count \
        [expr {[expr [join $xs +]] / $count}] [lindex [lsort -real $xs] 0] [lindex [lsort -real $xs] end] \
        [expr {[expr [join $ys +]] / $count}]]
}

# ---------------------------------------------------------------- hops
proc stage_pins {prefix pin} {
    lmap inst [stage_insts $prefix] { sta::db_to_sta_pin [$inst findITerm $pin] }
}

puts $out ""
puts $out "Hop                 worst setup slack (ps)   start"
foreach {from to} {west store  west head  store head  head east} {
    set ends [find_timing_paths -path_delay max -from [stage_pins [dict get $stages $from] CLK] \
        -to [stage_pins [dict get $stages $to] D] -group_path_count 1]
    if {![llength $ends]} { error "no path from stage $from to stage $to" }
    set end [lindex $ends 0]
    puts $out [format "%-6s to %-10s %12.1f            %s" $from $to [expr {1e12 * [$end slack]}] \
        [get_full_name [[lindex [$end points] 0] pin]]]
}
foreach {label ports registers} {
    "chain_w pins to west"  {chain_w_*}  u_chain.west_beat
} {
    set ends [find_timing_paths -path_delay max -from [get_ports $ports] \
        -to [stage_pins $registers D] -group_path_count 1]
    puts $out [format "%-30s %8.1f" $label [expr {1e12 * [[lindex $ends 0] slack]}]]
}
set ends [find_timing_paths -path_delay max -from [stage_pins u_chain.east_beat CLK] \
    -to [get_ports {chain_e_*}] -group_path_count 1]
puts $out [format "%-30s %8.1f" "east to chain_e pins" [expr {1e12 * [[lindex $ends 0] slack]}]]
close $out
