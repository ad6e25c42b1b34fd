# ============================================================================
# eco.tcl
# Spare cells, decap fill and clock leaf on release 1.1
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
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- cells and nets before
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc is_fill {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    $iterm getNet
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set ::before_master   {}
set ::before_status   {}
set ::before_location {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    dict set ::before_master   $name [[$inst getMaster] getName]
    dict set ::before_status   $name [$inst getPlacementStatus]
    dict set ::before_location $name [$inst getLocation]
}
set ::before_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::before_pins [$net getName] [net_pins $net]
}

global_route -start_incremental
remove_fillers

# ---------------------------------------------------------------- clock leaves of 1.1
# A leaf whose load is now above the largest leaf load of release 1.0 gets
# a sibling of its buffer for the flops that 1.1 hung on it. The sibling is
# the same cell on the same net, placed at those flops' centre.
set release_cells {}
set listing [open $::env(RELEASE_ADDED_CELLS)]
foreach name [split [read $listing] \n] {
    if {$name ne ""} { dict set release_cells $name 1 }
}
close $listing

proc is_sink {iterm} {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"}
}

set leaves {}
set largest_before 0
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set sinks 0
    set added {}
    foreach iterm [$net getITerms] {
        if {![is_sink $iterm]} continue
        incr sinks
        if {[dict exists $release_cells [[$iterm getInst] getName]]} { lappend added $iterm }
    }
    set before [expr {$sinks - [llength $added]}]
    if {$before > $largest_before} { set largest_before $before }
    lappend leaves [list $net $sinks $added]
}
puts "leaf: largest load before release 1.1 is $largest_before"

foreach entry $leaves {
    lassign $entry net sinks added
    if {$sinks <= $largest_before || [llength $added] == 0} continue
    set driver [[$net getFirstOutput] getInst]
    set parent [pin_net $driver A]
    set name   [$net getName]
    set x 0
    set y 0
    foreach iterm $added {
        lassign [centre [$iterm getInst]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set count [llength $added]
    set sibling_net [odb::dbNet_create $block "${name}_release_1_1"]
    $sibling_net setSigType CLOCK
    set sibling [odb::dbInst_create $block [$driver getMaster] "clkbuf_[string range $name 7 end]_release_1_1"]
    $sibling setLocation [expr {$x / $count}] [expr {$y / $count}]
    $sibling setPlacementStatus PLACED
    [$sibling findITerm A] connect $parent
    [$sibling findITerm Y] connect $sibling_net
    foreach iterm $added {
        $iterm disconnect
        $iterm connect $sibling_net
    }
    puts "leaf: $name $sinks -> [expr {$sinks - $count}] sinks, $count flops of 1.1 on [$sibling getName]"
}

# ---------------------------------------------------------------- spare cluster places
# One cluster for each cell of a grid over the core that holds logic, at
# the centre of that logic, so the spares stand among the cells that a fix
# would touch. A place inside a macro or its halo moves to the nearest
# side outside it. A grid cell with only a few gates, beside a macro's pins
# or along a long route, is served from its neighbours.
set core   [$block getCoreArea]
set halo   [expr {round($::env(MACRO_HALO) * $dbu)}]
lassign $::env(SPARE_GRID) columns rows
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]

# Buffers, inverters and clock cells are left out, since they carry no
# function that a fix would change.
set macros {}
set logic  {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {$type eq "CORE" && ![regexp $::env(SPARE_UNCOUNTED) [[$inst getMaster] getName]]} {
        lappend logic [centre $inst]
    }
}

proc in_macro {x y macros} {
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return ""
}

set occupied {}
foreach point $logic {
    lassign $point x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $pitch_x))}]
    set row    [expr {min($rows - 1, int(($y - [$core yMin]) / $pitch_y))}]
    if {![dict exists $occupied "$column $row"]} { dict set occupied "$column $row" {0 0 0} }
    lassign [dict get $occupied "$column $row"] count sum_x sum_y
    dict set occupied "$column $row" [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

set clusters {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $occupied "$column $row"]} continue
        lassign [dict get $occupied "$column $row"] count sum_x sum_y
        if {$count < $::env(SPARE_MIN_LOGIC)} continue
        set x [expr {round($sum_x / double($count))}]
        set y [expr {round($sum_y / double($count))}]
        set box [in_macro $x $y $macros]
        if {$box ne ""} {
            lassign $box x0 y0 x1 y1
            set moves {}
            foreach {edge nx ny} [list west [expr {$x0 - 1}] $y east [expr {$x1 + 1}] $y \
                                       south $x [expr {$y0 - 1}] north $x [expr {$y1 + 1}]] {
                if {$nx <= [$core xMin] || $nx >= [$core xMax] || $ny <= [$core yMin] || $ny >= [$core yMax]} continue
                if {[in_macro $nx $ny $macros] ne ""} continue
                lappend moves [list [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
            }
            if {![llength $moves]} {
                error "spare point $column $row has no free side"
            }
            lassign [lindex [lsort -integer -index 0 $moves] 0] gap x y
        }
        lappend clusters [list $column $row $x $y]
    }
}
puts "spare: [llength $clusters] clusters on a $columns x $rows grid, pitch [format %.2f [expr {$pitch_x / $dbu}]] x [format %.2f [expr {$pitch_y / $dbu}]] um"

# ---------------------------------------------------------------- spare cells
# Every input of a spare is tied low through the cluster's tie cells, and
# its outputs stay open. The spare flops are scan flops on the clock tree
# and in the chains, so a fix that takes one keeps full scan. The spare
# clock gate's clock is tied low with its enables, since a gate on a leaf
# would load it and toggle its latch in every cycle.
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

set core_domain {}
foreach net [clock_nets [[$block findBTerm clk] getNet]] {
    dict set core_domain [$net getName] 1
}

proc leaf_load {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[is_sink $iterm]} { incr sinks }
    }
    return $sinks
}

set loads {}
foreach net [$block getNets] {
    if {[dict exists $core_domain [$net getName]]} { dict set loads [$net getName] [leaf_load $net] }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [pin_net $inst CLK]
    if {$clock eq "NULL" || ![dict exists $core_domain [$clock getName]]} continue
    lappend scan_flops [list $inst [centre $inst]]
}

# A spare flop delays its leaf a little and takes hold from every end that
# the leaf clocks. Each spare therefore goes on the leaf with the most hold
# room at its ends among those within reach of its cluster, and sits beside
# the nearest flop of that leaf, so that its clock and scan wires stay as
# short as any flop's. The room is timed on the extracted 1.1 layout.
set headroom {}
set listing [open $::env(LEAF_ROOM)]
foreach line [split [read $listing] \n] {
    if {[llength $line] == 2} { dict set headroom {*}$line }
}
close $listing
set leaf_reach [expr {round($::env(SPARE_LEAF_REACH) * $dbu)}]
set leaf_cost  $::env(SPARE_LEAF_COST)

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

set spare_types $::env(SPARE_CELLS)
set tie_master  [$db findMaster $::env(SPARE_TIE)]
set tie_loads   $::env(SPARE_TIE_LOADS)
set ::spares    {}
set spare_flops {}
set successors  {}

# spare_cells PREFIX MASTERS X Y places one group of spares with its
# ties at X Y and returns its cells. Every input but a spare flop's clock,
# scan input and scan enable is tied.
proc spare_cells {prefix masters x y} {
    global block db tie_master tie_loads
    set inputs {}
    set cells  {}
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no spare master $master_name" }
        set type [string tolower [regsub {_ASAP7_75t_\w+$} $master_name ""]]
        set index 0
        while {[$block findInst "${prefix}_${type}_$index"] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block $master "${prefix}_${type}_$index"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend cells $inst
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin [$mterm getName]
            if {[string match SDF* $master_name] && $pin in {CLK SE SI}} continue
            lappend inputs [$inst findITerm $pin]
        }
    }
    set tie_count [expr {int(ceil([llength $inputs] / double($tie_loads)))}]
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set cell [odb::dbInst_create $block $tie_master "${prefix}_tie_$tie"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${prefix}_low_$tie"]
        foreach mterm [$tie_master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} { [$cell findITerm [$mterm getName]] connect $net }
        }
        foreach iterm [lrange $inputs [expr {$tie * $tie_loads}] [expr {($tie + 1) * $tie_loads - 1}]] {
            $iterm connect $net
        }
        lappend cells $cell
    }
    return $cells
}

# hang_flop SPARE FLOPS puts a spare flop on the leaf with the most hold
# room among the leaves of FLOPS within reach, beside the nearest flop of
# that leaf, and splices it into the chain right after that flop.
proc hang_flop {inst flops} {
    global block loads headroom largest_before leaf_reach leaf_cost spare_flops successors
    lassign [centre $inst] px py
    set here    [list $px $py]
    set nearest {}
    foreach entry $flops {
        lassign $entry flop place
        lappend nearest [list [distance $here $place] $flop]
    }
    set nearest [lsort -integer -index 0 $nearest]
    set reach   [expr {[lindex $nearest 0 0] + $leaf_reach}]
    set chosen  {}
    set room    -1e30
    foreach entry $nearest {
        lassign $entry gap flop
        if {$gap > $reach} break
        set name [[pin_net $flop CLK] getName]
        if {[dict get $loads $name] >= $largest_before} continue
        if {![dict exists $headroom $name] || [dict get $headroom $name] <= $room} continue
        set room   [dict get $headroom $name]
        set chosen [list $gap $flop]
    }
    if {![llength $chosen]} { error "no clock leaf for [$inst getName]" }
    lassign $chosen best nearest
    $inst setLocation {*}[$nearest getLocation]
    set leaf [pin_net $nearest CLK]
    dict incr loads [$leaf getName]
    dict set headroom [$leaf getName] [expr {$room - $leaf_cost}]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE]  connect [pin_net $nearest SE]
    set sink [scan_sink $nearest]
    set path [$sink getNet]
    $sink disconnect
    [$inst findITerm SI] connect $path
    set output [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $output
    $sink connect $output
    lappend spare_flops $inst
    set successor [[$sink getInst] getName]
    if {![string match spare_* $successor] && [string match SDF* [[[$sink getInst] getMaster] getName]]} {
        lappend successors $successor
    }
    puts [format "  spare flop %s on %s, %.1f um from %s, hold room %.1f ps" [$inst getName] [$leaf getName] \
        [expr {$best / double([$block getDbUnitsPerMicron])}] [$nearest getName] $room]
}

foreach cluster $clusters {
    lassign $cluster column row x y
    set cells [spare_cells [format "spare_%d_%d" $column $row] $spare_types $x $y]
    foreach inst $cells {
        if {[string match SDF* [[$inst getMaster] getName]]} { hang_flop $inst $scan_flops }
    }
    set ::spares [concat $::spares $cells]
}

# The fabric clock's registers are few and stand in the north window. Its
# spare flops go beside them, on an hclk leaf and in the hclk chain.
set fabric_domain {}
foreach net [clock_nets [[$block findBTerm $::env(SCAN_FABRIC_CLOCK)] getNet]] {
    dict set fabric_domain [$net getName] 1
    if {![dict exists $loads [$net getName]]} { dict set loads [$net getName] [leaf_load $net] }
}
set fabric_flops {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [pin_net $inst CLK]
    if {$clock eq "NULL" || ![dict exists $fabric_domain [$clock getName]]} continue
    lassign [centre $inst] cx cy
    lappend fabric_flops [list $inst [list $cx $cy]]
    set sum_x [expr {$sum_x + $cx}]
    set sum_y [expr {$sum_y + $cy}]
}
set count [llength $fabric_flops]
set fabric_masters [lrepeat $::env(SPARE_FABRIC_FLOPS) [lindex [lsearch -inline -all $spare_types SDF*] 0]]
set cells [spare_cells spare_$::env(SCAN_FABRIC_CLOCK) $fabric_masters \
    [expr {round($sum_x / double($count))}] [expr {round($sum_y / double($count))}]]
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} { hang_flop $inst $fabric_flops }
}
set ::spares [concat $::spares $cells]

# every spare input is held or hung
foreach inst $::spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
            error "spare input [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}

# The scan input of each flop after a spare now comes from that spare. The
# frozen logic check of the sign-off configuration names these flops.
set listing [open $stage_dir/successors.txt w]
puts $listing [join [lsort $successors] \n]
close $listing
puts "spare: [llength $::spares] cells, [llength $spare_flops] flops"

# chain lengths, walked back from each scan output
proc chain_length {chain} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    while {1} {
        if {[llength [$net getBTerms]] && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} {
            return $flops
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan chain $chain is broken at [$net getName]" }
        set inst   [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr flops
            set net [pin_net $inst SI]
        } else {
            set net [pin_net $inst A]
        }
    }
}

foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        set domain [expr {$chain == $::env(SCAN_FABRIC_CHAIN) ? $::env(SCAN_FABRIC_CLOCK) : "clk"}]
        puts [format "chain %2d  %-6s %4d flops" $chain $domain [chain_length $chain]]
    }
}

# ---------------------------------------------------------------- legal places
# Every cell of 1.1 is locked, taps included, so only new cells move.
proc lock_old_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::before_master [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_old_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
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
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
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
# Cells and nets of 1.1 that the change did not touch are held, so that
# repair works on the changed paths alone.
proc hold_unchanged {changed hold} {
    set names {}
    foreach net $changed { dict set names [$net getName] 1 }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        $net setDoNotTouch [expr {$hold && ![dict exists $names [$net getName]]}]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        $inst setDoNotTouch [expr {$hold && [dict exists $::before_master [$inst getName]]}]
    }

    # The spares and their tie nets stay as placed, since repair would
    # otherwise give each tied pin a tie cell of its own.
    foreach inst $::spares {
        $inst setDoNotTouch $hold
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} { $net setDoNotTouch $hold }
        }
    }
}

proc repair_changed {round} {
    global hold_buffers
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
repair_changed 1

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
            set pin [[$iterm getMTerm] getName]

            # a flop on a changed leaf is timed at its data pins
            set pins [expr {$pin eq "CLK" ? {D SI} : [list $pin]}]
            foreach pin $pins {
                if {[$inst findITerm $pin] ne "NULL"} { lappend ends [sta::find_pin "[$inst getName]/$pin"] }
            }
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
    repair_changed 2
    route $stage_dir drc_2
}

# ---------------------------------------------------------------- check of the frozen cells
set moved 0
dict for {name location} $::before_location {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "  removed: $name"
        incr moved
        continue
    }
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne [dict get $::before_master $name]} {
        puts "  moved or resized: $name [dict get $::before_master $name] [dict get $::before_location $name] -> [[$inst getMaster] getName] [$inst getLocation]"
        incr moved
    }
}
puts "change: $moved cells of 1.1 moved, resized or removed"
if {$moved} {
    error "cells of release 1.1 moved"
}

# ---------------------------------------------------------------- decap fill
# Decap takes the free sites of the tiles where the charge of a cycle is
# drawn, by the rule of the specification, Section 15.3, and filler takes
# the rest. A cell's charge is its power over the supply and the clock
# rate, at vectorless activity. An SRAM's assumed power counts in the tiles
# along its pin edge. The tiles are taken from the largest charge down until
# they hold the stated share of the total.
set tile   [expr {round($::env(DECAP_TILE) * $dbu)}]
set corner [sta::find_corner [lindex $::env(CORNERS) 0]]
set_power_activity -input -activity $::env(DECAP_ACTIVITY)

set charge {}
set total  0.0
proc add_charge {key value} {
    upvar charge charge total total
    dict set charge $key [expr {([dict exists $charge $key] ? [dict get $charge $key] : 0.0) + $value}]
    set total [expr {$total + $value}]
}

foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        # pin edge of the macro, from the side its signal pins lie on
        set box  [$inst getBBox]
        set pins_x 0
        set count  0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            set pins_x [expr {$pins_x + [[$iterm getBBox] xMin]}]
            incr count
        }
        set edge  [expr {$pins_x / $count < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $tile / 2 : [$box xMax] + $tile / 2}]
        set power [expr {[dict get $::env(SRAM_POWER) [[$inst getMaster] getName]] * 1e-3}]
        set rows  [expr {([$box yMax] - [$box yMin] + $tile - 1) / $tile}]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $tile} {
            add_charge "[expr {$edge / $tile}] [expr {$y / $tile}]" [expr {$power / $rows / $::env(SUPPLY_VOLTAGE) / $::env(CLOCK_RATE)}]
        }
        continue
    }
    if {$type ne "CORE" || [string match spare_* [$inst getName]]} continue
    lassign [sta::instance_power [sta::find_instance [$inst getName]] $corner] internal switching leakage power
    lassign [centre $inst] x y
    add_charge "[expr {$x / $tile}] [expr {$y / $tile}]" [expr {$power / $::env(SUPPLY_VOLTAGE) / $::env(CLOCK_RATE)}]
}

set tiles {}
set taken 0.0
foreach {key value} [lsort -real -decreasing -stride 2 -index 1 $charge] {
    if {$taken >= $::env(DECAP_CHARGE_SHARE) * $total} break
    dict set tiles $key 1
    set taken [expr {$taken + $value}]
}
puts [format "decap: %d of %d tiles hold %.1f%% of the charge, %.2f pC of %.2f pC a cycle" [dict size $tiles] \
    [dict size $charge] [expr {100.0 * $taken / $total}] [expr {$taken * 1e12}] [expr {$total * 1e12}]]

set decap_masters {}
foreach flavour {L SL R} {
    set masters {}
    foreach size $::env(DECAP_SIZES) {
        set master [$db findMaster DECAP${size}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} { error "no decap master DECAP${size}_ASAP7_75t_$flavour" }
        lappend masters $master
    }
    dict set decap_masters $flavour [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
}

proc flavour_of {inst} {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour]} { return $flavour }
    return ""
}

set row_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set decaps 0
set decap_area 0
set decap_count {}
foreach row [$block getRows] {
    set box  [$row getBBox]
    set y    [$box yMin]
    set site [[$row getSite] getWidth]
    set cells {}
    if {[dict exists $row_cells $y]} {
        foreach cell [dict get $row_cells $y] {
            lassign $cell x0 x1
            if {$x1 > [$box xMin] && $x0 < [$box xMax]} { lappend cells $cell }
        }
    }
    set cells [lsort -integer -index 0 $cells]
    set start [$box xMin]
    set left  ""
    lappend cells [list [$box xMax] [$box xMax] ""]
    foreach cell $cells {
        lassign $cell x0 x1 inst
        set x0 [expr {min($x0, [$box xMax])}]
        if {$x0 > $start} {
            set flavour [expr {$left ne "" ? [flavour_of $left] : ($inst ne "" ? [flavour_of $inst] : "")}]
            set gap_tile "[expr {(($start + $x0) / 2) / $tile}] [expr {($y + [$box dy] / 2) / $tile}]"
            if {$flavour ne "" && [dict exists $tiles $gap_tile]} {
                set x $start
                foreach master [dict get $decap_masters $flavour] {
                    set width [$master getWidth]
                    while {$x + $width <= $x0} {
                        set decap [odb::dbInst_create $block $master "decap_$decaps"]
                        $decap setOrient [$row getOrient]
                        $decap setLocation $x $y
                        $decap setPlacementStatus PLACED
                        incr decaps
                        dict incr decap_count [$master getName]
                        set decap_area [expr {$decap_area + $width * [$master getHeight]}]
                        set x [expr {$x + $width}]
                    }
                }
            }
        }
        if {$x1 > $start} { set start $x1 }
        if {$inst ne ""} { set left $inst }
    }
}
puts [format "decap: %d cells, %.1f um2 in %d tiles of %s um" $decaps [expr {$decap_area / double($dbu * $dbu)}] \
    [dict size $tiles] $::env(DECAP_TILE)]
dict for {master count} $decap_count {
    puts [format "  %-24s %6d" $master $count]
}

# ---------------------------------------------------------------- fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------- results
set added {}
foreach inst [$block getInsts] {
    if {![is_fill $inst] && ![dict exists $::before_master [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set listing [open $stage_dir/added_cells.txt w]
puts $listing [join $added \n]
close $listing

set listing [open $stage_dir/spares.txt w]
foreach inst $::spares {
    lassign [centre $inst] x y
    puts $listing [format "%-32s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing
puts "change: [llength $added] cells added, [llength [changed_nets]] nets changed"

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
