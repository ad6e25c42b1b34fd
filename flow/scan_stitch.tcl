# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count   $::env(SCAN_CHAINS)
set max_length    $::env(SCAN_MAX_LENGTH)
set fabric_chain  $::env(SCAN_FABRIC_CHAIN)
set fabric_clock  $::env(SCAN_FABRIC_CLOCK)

# ---------------------------------------------------------------- clock domains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# The clock port behind a clock pin, through clock gates, buffers and
# inverters, as the netlist stands before the clock tree.
proc clock_port {net} {
    global clock_port_of
    set key [$net getName]
    if {![info exists clock_port_of($key)]} {
        set clock_port_of($key) [trace_clock $net]
    }
    return $clock_port_of($key)
}

proc trace_clock {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc domain_of {inst} {
    clock_port [[$inst findITerm CLK] getNet]
}

# True when a register of another clock feeds the D input within a few
# gates, as at the first stage of a synchronizer.
proc takes_other_domain {inst domain} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[is_register $source]} {
                if {[domain_of $source] ne $domain} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set domain [domain_of $inst]
    if {$domain eq ""} {
        error "scan flip-flop [$inst getName] has no clock port behind it"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $x $y $inst]
}

# ---------------------------------------------------------------- chain order
# Core flip-flops are cut into vertical strips of equal count, one chain
# each. A chain runs down the west half of its strip and back up the east
# half, so both of its ends lie towards the scan pins on the north edge.
proc strip_order {members} {
    set by_x [lsort -integer -index 0 $members]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set up   [lsort -integer -index 1 [lrange $by_x $half end]]
    return [concat $down $up]
}

set chains [dict create]
set domains [dict keys $flops]
foreach domain $domains {
    if {$domain ni [list clk $fabric_clock]} {
        error "scan flip-flops on clock $domain, which has no chain"
    }
}

if {[dict exists $flops $fabric_clock]} {
    dict set chains $fabric_chain [strip_order [dict get $flops $fabric_clock]]
}

set core       [lsort -integer -index 0 [dict get $flops clk]]
set core_count [expr {$chain_count - 1}]
set per_chain  [expr {([llength $core] + $core_count - 1) / $core_count}]
set index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain == $fabric_chain} continue
    set members [lrange $core $index [expr {$index + $per_chain - 1}]]
    incr index $per_chain
    dict set chains $chain [strip_order $members]
}

# No chain ends on a synchronizer's first stage, whose output is metastable
# at capture: such a flop is moved back by one place.
dict for {chain members} $chains {
    set domain [domain_of [lindex $members end 2]]
    for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
        if {![takes_other_domain [lindex $members $last 2] $domain]} break
    }
    if {$last != [llength $members] - 1} {
        set tail [lindex $members $last]
        set members [concat [lreplace $members $last $last] [list $tail]]
        dict set chains $chain $members
    }
}

# A net that nothing reads goes, and with it a driver that has no other load.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

# ---------------------------------------------------------------- connections
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report {}
dict for {chain members} $chains {
    set length [llength $members]
    if {$length > $max_length} {
        error "scan chain $chain holds $length flip-flops, over $max_length"
    }
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_net_$chain"]
        $input connect $previous
    }
    set wire 0
    set last_xy {}
    foreach member $members {
        lassign $member x y inst
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
            $output connect $previous
        }
        if {[llength $last_xy]} {
            set wire [expr {$wire + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
        }
        set last_xy [list $x $y]
    }

    # The output port leaves the tie of synthesis for a buffer from the
    # last flip-flop.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}$last_xy
    $buffer setPlacementStatus PLACED
    if {$tied_net ne "NULL"} {
        remove_unloaded $tied_net
    }

    lappend report [format "chain %2d  %-5s %4d flops  %8.1f um" $chain [domain_of [lindex $members 0 2]] \
        $length [expr {double($wire) / $dbu}]]
}

foreach line $report {
    puts $line
}
