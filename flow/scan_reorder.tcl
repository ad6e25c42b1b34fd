# ============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf after the tree
# ============================================================================

# A shift hop between flip-flops on different leaves of the tree sees their
# skew, and a capture flop that is clocked later needs hold cells on its scan
# input. Each chain keeps its flip-flops and its ends, and visits the
# flip-flops of one leaf net in a row, leaves in the order that the chain
# first reaches them, so that most hops stay on one leaf.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc scan_flop {iterm} {
    expr {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]}
}

# The flip-flop whose scan input hangs on a net, directly or behind buffers
# that repair added.
proc next_flop {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {[scan_flop $iterm]} { return [$iterm getInst] }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} [[$inst getMaster] getName]]
                && ![string match scan_out_buffer* [$inst getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return NULL
}

proc hop_length {from to} {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc leaf_of {inst} { [[$inst findITerm CLK] getNet] getName }

proc chain_figures {members} {
    set wire 0
    set crossings 0
    foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
        set wire [expr {$wire + [hop_length $from $to]}]
        if {[leaf_of $from] ne [leaf_of $to]} { incr crossings }
    }
    list $wire $crossings
}

# ---------------------------------------------------------------- chains
set chains {}
set stitched 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {[set inst [next_flop $net]] ne "NULL"} {
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    dict set chains $chain $members
    incr stitched [llength $members]
}
set scan_flops [llength [lmap inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set inst
}]]
if {$stitched != $scan_flops} {
    error "the chains hold $stitched scan flip-flops of $scan_flops"
}

# ---------------------------------------------------------------- order
set totals {0 0 0 0}
dict for {chain members} $chains {
    set last [lindex $members end]
    set groups [dict create]
    foreach inst [lrange $members 0 end-1] {
        dict lappend groups [leaf_of $inst] $inst
    }
    set order [concat {*}[dict values $groups] [list $last]]

    # Each scan input moves to the output net of its new predecessor. The
    # first flip-flop keeps the scan port's net.
    set previous [[lindex $members 0] findITerm SI]
    set previous_net [$previous getNet]
    foreach inst $order {
        set input [$inst findITerm SI]
        if {[$input getNet] ne $previous_net} {
            $input disconnect
            $input connect $previous_net
        }
        set previous_net [[$inst findITerm QN] getNet]
    }

    lassign [chain_figures $members] wire_before crossings_before
    lassign [chain_figures $order] wire_after crossings_after
    set totals [lmap total $totals value [list $wire_before $wire_after $crossings_before $crossings_after] {
        expr {$total + $value}
    }]
    puts [format "chain %2d  %4d flops  wire %8.1f to %8.1f um  leaf changes %4d to %4d" $chain \
        [llength $order] [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] \
        $crossings_before $crossings_after]
}
lassign $totals wire_before wire_after crossings_before crossings_after
puts [format "all chains  wire %.1f to %.1f um  leaf changes %d to %d" [expr {double($wire_before) / $dbu}] \
    [expr {double($wire_after) / $dbu}] $crossings_before $crossings_after]

# ---------------------------------------------------------------- buffers left without load
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    puts "removed [$inst getName], which drove only a scan input"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
