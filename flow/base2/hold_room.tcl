# ============================================================================
# hold_room.tcl
# Hold room of the clock leaves and the ends under margin
# ============================================================================

# Both corners are loaded with the extracted layout, as in the ECO stages,
# so the figures compare with the margins there.
read_db $::env(INPUT_DB)
source flow/views.tcl
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
foreach {corner spef} $::env(INPUT_SPEF) {
    read_spef -corner $corner $spef
}

# ---------------------------------------------------------------- hold at the flops
set room {}
set under {}
set slacks {}
set ends 0
foreach flop [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$flop getMaster] getName]]} continue
    set leaf [[[$flop findITerm CLK] getNet] getName]
    foreach pin {D SI} {
        if {[$flop findITerm $pin] eq "NULL"} continue
        set slack [get_property [sta::find_pin "[$flop getName]/$pin"] slack_min]
        if {$slack eq "" || $slack eq "INF"} continue
        incr ends
        dict set slacks "[string map {\\ {}} [$flop getName]]/$pin" $slack
        if {$slack < $::env(ECO_HOLD_MARGIN)} { lappend under [list "[$flop getName]/$pin" $slack $leaf] }
        if {![dict exists $room $leaf] || $slack < [dict get $room $leaf]} {
            dict set room $leaf $slack
        }
    }
}

# ---------------------------------------------------------------- results
set listing [open $::env(LEAF_ROOM) w]
dict for {leaf slack} $room {
    puts $listing [format "%-48s %8.2f" $leaf $slack]
}
close $listing

puts [format "hold: %d flop ends, %d under the ECO margin of %s ps" $ends [llength $under] $::env(ECO_HOLD_MARGIN)]
foreach entry [lsort -real -index 1 $under] {
    puts [format "  %-56s %6.2f ps  %s" {*}$entry]
}
foreach pin $::env(WATCH_PINS) {
    if {![dict exists $slacks $pin]} { error "watched pin $pin is no flop end" }
    puts [format "watch: %-56s hold %6.2f ps" $pin [dict get $slacks $pin]]
}
