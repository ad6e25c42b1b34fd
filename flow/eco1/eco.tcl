# ============================================================================
# eco.tcl
# Distance ceiling change on the routed release 1.0
# ============================================================================

set stage_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------- design
read_db $::env(INPUT_DB)
source flow/views.tcl
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- cells and nets before
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc is_physical {inst} {
    regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [[$inst getMaster] getType]
}

set ::before_master   {}
set ::before_status   {}
set ::before_location {}
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    set name [$inst getName]
    dict set ::before_master   $name [[$inst getMaster] getName]
    dict set ::before_status   $name [$inst getPlacementStatus]
    dict set ::before_location $name [$inst getLocation]
}
set read_before {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]]} {
        dict set read_before [$bterm getName] 1
    }
}
set ::before_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::before_pins [$net getName] [net_pins $net]
}

# ---------------------------------------------------------------- netlist change
# The new netlist is the synthesized 1.1 RTL with the scan chains of 1.0
# written into it, so that only the logic of the change differs. Cells that
# still serve stay where they are, and new cells are put near their pins.
global_route -start_incremental
remove_fillers
source $::env(ECO_NETLIST_HOOK)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set new_cells {}
set removed_cells {}
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    if {![dict exists $::before_master [$inst getName]]} {
        lappend new_cells $inst
    }
}
dict for {name master} $::before_master {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed_cells "$name $master"
    }
}
puts "change: [llength $new_cells] cells new, [llength $removed_cells] removed"
foreach entry $removed_cells {
    puts "  removed $entry"
}

# ---------------------------------------------------------------- new registers
# Each new register becomes the scan flip-flop of its size, at the place
# that the change gave it, with the scan enable of its nearest scan flop.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    $iterm getNet
}

# Clock nets reached from a net through buffers and inverters
proc clock_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[lsearch -exact $found $current] >= 0} continue
        lappend found $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
            set output [pin_net $inst Y]
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $::before_master [$inst getName]]} {
        lappend scan_flops $inst
    }
}

set new_flops {}
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|SL|R)$} $master -> edge size flavour]} continue
    set name     [$inst getName]
    set location [$inst getLocation]
    set nets     {}
    foreach pin {D CLK QN} {
        lappend nets $pin [pin_net $inst $pin]
    }
    set clock_root [dict get $nets CLK]

    # nearest existing flop on the same clock, by the nets below the root
    set domain [clock_nets $clock_root]
    set here   [centre $inst]
    set nearest NULL
    set best    1e30
    foreach flop $scan_flops {
        if {[lsearch -exact $domain [pin_net $flop CLK]] < 0} continue
        set gap [distance $here [centre $flop]]
        if {$gap < $best} {
            set best    $gap
            set nearest $flop
        }
    }
    if {$nearest eq "NULL"} {
        error "no scan flop on the clock of $name"
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour] $name]
    $scan setLocation {*}$location
    $scan setPlacementStatus PLACED
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }

    # clocked from the leaf of the nearest flop of its clock
    [$scan findITerm CLK] disconnect
    [$scan findITerm CLK] connect [pin_net $nearest CLK]
    [$scan findITerm SE]  connect [pin_net $nearest SE]
    lappend new_flops [list $scan $nearest $best]
    puts [format "  register %s on %s, %.1f um from %s" $name [[pin_net $nearest CLK] getName] \
        [expr {$best / 1000.0}] [$nearest getName]]
}

# ---------------------------------------------------------------- scan stitching
# A new flop goes into the chain right after its nearest scan flop. Where
# several share one, the farthest goes in first, so the nearest ends up
# next to it. The successor is the flop or output whose scan path starts at
# the nearest flop's QN, through buffers and inverters.
proc scan_sink {flop} {
    set queue [list [pin_net $flop QN]]
    set seen  {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set pin    [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                return $iterm
            }
            if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
                set output [pin_net $inst Y]
                foreach bterm [$output getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} { return $iterm }
                }
                lappend queue $output
            }
        }
    }
    error "no scan successor for [$flop getName]"
}

set ordered [lsort -real -decreasing -index 2 $new_flops]
foreach entry $ordered {
    lassign $entry scan nearest gap
    set sink [scan_sink $nearest]
    set path [$sink getNet]
    $sink disconnect
    [$scan findITerm SI] connect $path
    $sink connect [pin_net $scan QN]
}

# chain lengths, walked back from each scan output
proc chain_length {chain} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set clock ""
    while {1} {
        if {[llength [$net getBTerms]] && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} {
            return [list $flops $clock]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan chain $chain is broken at [$net getName]" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr flops
            set clock [[pin_net $inst CLK] getName]
            set net   [pin_net $inst SI]
        } else {
            set net [pin_net $inst A]
        }
    }
}

foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        lassign [chain_length $chain] flops clock
        set domain [expr {$chain == $::env(SCAN_FABRIC_CHAIN) ? $::env(SCAN_FABRIC_CLOCK) : "clk"}]
        puts [format "chain %2d  %-6s %4d flops" $chain $domain $flops]
    }
}

# ---------------------------------------------------------------- input buffers
# Every read input of 1.0 enters through a buffer. An input that the change
# reads for the first time gets one too, put at the buffer of the port
# before it in the bus, and repair sizes it for hold.
proc is_buffer {iterm} {
    regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]
}

set input_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    set port  [$bterm getName]
    if {[llength $loads] == 0 || [dict exists $read_before $port]} continue
    if {![regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
        error "input $port has no buffer"
    }

    # place of the buffer of the bus's last buffered bit
    set anchor NULL
    for {set lower [expr {$bit - 1}]} {$lower >= 0 && $anchor eq "NULL"} {incr lower -1} {
        set neighbour [$block findBTerm "${bus}\[$lower\]"]
        set others [[$neighbour getNet] getITerms]
        if {[llength $others] == 1 && [is_buffer [lindex $others 0]]} {
            set anchor [[lindex $others 0] getInst]
        }
    }
    if {$anchor eq "NULL"} {
        error "no buffered neighbour of input $port"
    }

    set inside [odb::dbNet_create $block "${bus}_${bit}_buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inside
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_INPUT_BUFFER)] "input_${bus}_${bit}"]
    $buffer setLocation {*}[$anchor getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
    incr input_buffers
    puts "  input $port buffered by [$buffer getName]"
}
puts "change: $input_buffers input buffers"

# ---------------------------------------------------------------- legal places
# Every cell of 1.0 is locked, so only the new cells move into free sites.
proc lock_old_cells {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $::before_master [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_old_cells {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before_status $name]} {
            $inst setPlacementStatus [dict get $::before_status $name]
        }
    }
}

lock_old_cells
detailed_placement
unlock_old_cells

# ---------------------------------------------------------------- changed nets
proc changed_nets {} {
    set block [ord::get_db_block]
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $::before_pins $name] && [dict get $::before_pins $name] eq [net_pins $net]} continue
        lappend changed $net
    }
    return $changed
}

proc unwire {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

set changed [changed_nets]
unwire $changed
global_route -end_incremental
puts "change: [llength $changed] nets to route again"

# ---------------------------------------------------------------- repair of the changed paths
# Cells and nets of 1.0 that the change did not touch are held, so that
# repair works on the new paths alone.
proc hold_unchanged {changed hold} {
    set block [ord::get_db_block]
    set names {}
    foreach net $changed { dict set names [$net getName] 1 }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        $net setDoNotTouch [expr {$hold && ![dict exists $names [$net getName]]}]
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch [expr {$hold && [dict exists $::before_master [$inst getName]]}]
    }
}

proc repair_changed {stage_dir round} {
    global hold_buffers
    set block [ord::get_db_block]
    set changed [changed_nets]
    hold_unchanged $changed 1
    lock_old_cells
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
    set_dont_use $hold_buffers
    hold_unchanged $changed 0
    detailed_placement
    unlock_old_cells
    set changed [changed_nets]
    unwire $changed
    global_route -end_incremental
    puts "repair round $round: [llength $changed] changed nets"
}

estimate_parasitics -global_routing
repair_changed $stage_dir 1

# ---------------------------------------------------------------- detailed route
proc route {stage_dir name} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $stage_dir/$name.rpt -verbose 1
}

route $stage_dir drc_1

# The routed wires are extracted and the ends of the changed nets timed
# again. A second round, on estimates, mends what misses the margins.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/8_change_routed.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stage_dir/8_change_routed.spef
}

proc changed_ends {} {
    set ends {}
    foreach net [changed_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} continue
            lappend ends [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [get_ports [$bterm getName]] }
        }
    }
    return $ends
}

proc worst_of {ends property} {
    set worst 1e30
    foreach end $ends {
        set slack [get_property $end $property]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

set ends  [changed_ends]
set setup [worst_of $ends slack_max]
set hold  [worst_of $ends slack_min]
puts [format "routed: %d ends of changed nets, worst setup %.1f ps, worst hold %.1f ps" [llength $ends] $setup $hold]
if {$setup < $::env(SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)} {
    estimate_parasitics -global_routing
    repair_changed $stage_dir 2
    route $stage_dir drc_2
}

# ---------------------------------------------------------------- check of the frozen cells
set moved 0
dict for {name location} $::before_location {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne [dict get $::before_master $name]} {
        puts "  moved or resized: $name [dict get $::before_master $name] [dict get $::before_location $name] -> [[$inst getMaster] getName] [$inst getLocation]"
        incr moved
    }
}
puts "change: $moved cells of 1.0 moved or resized"
if {$moved} {
    error "cells of release 1.0 moved"
}

# ---------------------------------------------------------------- fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------- results
set added {}
foreach inst [$block getInsts] {
    if {![is_physical $inst] && ![dict exists $::before_master [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set listing [open $stage_dir/added_cells.txt w]
puts $listing [join $added \n]
close $listing
puts "change: [llength $added] cells added, [llength $removed_cells] removed, [llength [changed_nets]] nets changed"

write_db  $stage_dir/7_eco.odb
write_def $stage_dir/7_eco.def

set physical_only {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $stage_dir/7_eco.v
