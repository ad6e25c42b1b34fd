# ============================================================================
# hold_budget.tcl
# Where the hold buffers sit and what they pay for
# ============================================================================

set out [open $::env(OUT) w]

# ---------------------------------------------------------------- design
read_db $::env(INPUT_DB)
source flow/views.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ---------------------------------------------------------------- sinks
# Hold buffers are the cells that hold repair names hold*. Each is followed
# through further hold buffers to the pins that it finally drives.
proc hold_cell {inst} { string match hold* [$inst getName] }

proc sink_class {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return sram }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        return [expr {[[$iterm getMTerm] getName] eq "SI" ? "register SI" : "register D"}]
    }
    return logic
}

proc final_sinks {inst} {
    set sinks {}
    set pending [list $inst]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getIoType] ne "INPUT"} continue
                if {[hold_cell [$load getInst]]} {
                    lappend pending [$load getInst]
                } else {
                    lappend sinks $load
                }
            }
        }
    }
    return $sinks
}

set census {}
set cells {}
set padded_pins {}
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} continue
    dict incr cells [[$inst getMaster] getName]
    set sinks [final_sinks $inst]
    set classes [lsort -unique [lmap sink $sinks { sink_class $sink }]]
    dict incr census [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
    foreach sink $sinks { dict set padded_pins [sta::db_to_sta_pin $sink] [sink_class $sink] }
}

puts $out "Hold buffers by the pins they finally drive"
dict for {class count} $census { puts $out [format "  %-14s %6d" $class $count] }
puts $out "Hold buffers by cell"
dict for {master count} $cells { puts $out [format "  %-24s %6d" $master $count] }

# ---------------------------------------------------------------- budgets
# For the worst hold path into each end, the need is split into the
# library's hold time, the uncertainty, the capture clock's lateness against
# the launch clock, and what the path gives before any hold buffer. The
# buffers' delay pays the rest.
proc budget {pin} {
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    if {![$end is_check]} { return {} }
    set padded 0.0
    set previous ""
    foreach point [$end points] {
        set point_pin [$point pin]
        set db_pin [sta::sta_to_db_pin $point_pin]
        if {$previous ne "" && $db_pin ne "NULL" && [hold_cell [$db_pin getInst]] && [$point_pin is_driver]} {
            set padded [expr {$padded + [$point arrival] - $previous}]
        }
        set previous [$point arrival]
    }
    set capture [$end target_clk_delay]
    set skew    [expr {-[$end clk_skew]}]
    set launch  [expr {$capture - $skew}]
    set margin  [$end margin]
    set slack   [$end slack]
    set path    [expr {[$end data_arrival_time] - $launch - $padded}]
    set other   [expr {[$end data_required_time] - [$end target_clk_arrival] - $margin}]
    set start [[lindex [$end points] 0] pin]
    list $slack $margin $other $skew $path $padded [expr {[$start is_top_level_port] ? "port" : "register"}]
}

proc report_budgets {out title pins {start any}} {
    set sums {0 0 0 0 0 0}
    set count 0
    set worst ""
    foreach pin $pins {
        set entry [budget $pin]
        if {![llength $entry]} continue
        if {$start ne "any" && [lindex $entry end] ne $start} continue
        set entry [lrange $entry 0 end-1]
        incr count
        set sums [lmap sum $sums value $entry { expr {$sum + $value} }]
        if {$worst eq "" || [lindex $entry 0] < [lindex $worst 0]} {
            set worst $entry
        }
    }
    if {!$count} {
        puts $out [format "%-26s no timed hold path" $title]
        return
    }
    set means [lmap sum $sums { expr {1e12 * $sum / $count} }]
    puts $out [format "%-26s %5d  %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $title $count {*}$means]
}

puts $out ""
puts $out "Mean hold budget in ps of the worst path into each pin at this corner"
puts $out "(hold: the library's hold time; other: uncertainty less pessimism removal; skew: capture clock"
puts $out "less launch clock; path: the data path without hold buffers; buffers: their delay on the path)"
puts $out [format "%-26s %5s  %7s %7s %7s %7s %7s %7s" ends pins slack hold other skew path buffers]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "clk"} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend pins [sta::db_to_sta_pin $iterm]
    }
    report_budgets $out [$inst getName] $pins
}

set pins [dict keys [dict filter $padded_pins value "register D"]]
report_budgets $out "D from ports" $pins port
report_budgets $out "D from registers" $pins register
set pins [dict keys [dict filter $padded_pins value "register SI"]]
report_budgets $out "SI behind hold cells" $pins
close $out
