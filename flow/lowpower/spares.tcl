# ============================================================================
# spares.tcl
# Spare cells and decap of release 3.1
# ============================================================================

set stage_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------- design
read_db $::env(INPUT_DB)
source flow/views.tcl
read_sdc $::env(LAYOUT_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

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

# ---------------------------------------------------------------- cluster places
# One cluster for each cell of a grid over the core that holds logic, at
# the centre of that logic. Buffers, inverters and clock cells are not
# counted, since they carry no function that a fix would change. A place
# inside a macro or its halo moves to the nearest side outside it.
set core   [$block getCoreArea]
set halo   [expr {round($::env(MACRO_HALO) * $dbu)}]
lassign $::env(SPARE_GRID) columns rows
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]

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

proc in_macro {x y} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return ""
}

proc outside_macros {x y} {
    set core $::core
    set box [in_macro $x $y]
    if {$box eq ""} { return [list $x $y] }
    lassign $box x0 y0 x1 y1
    set moves {}
    foreach {nx ny} [list [expr {$x0 - 1}] $y [expr {$x1 + 1}] $y $x [expr {$y0 - 1}] $x [expr {$y1 + 1}]] {
        if {$nx <= [$core xMin] || $nx >= [$core xMax] || $ny <= [$core yMin] || $ny >= [$core yMax]} continue
        if {[in_macro $nx $ny] ne ""} continue
        lappend moves [list [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
    }
    if {![llength $moves]} { error "spare place $x $y has no free side" }
    lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2
}

proc grid_cell {x y} {
    set column [expr {min($::columns - 1, max(0, int(($x - [$::core xMin]) / $::pitch_x)))}]
    set row    [expr {min($::rows - 1, max(0, int(($y - [$::core yMin]) / $::pitch_y)))}]
    list $column $row
}

set occupied {}
foreach point $logic {
    lassign $point x y
    set key [grid_cell $x $y]
    if {![dict exists $occupied $key]} { dict set occupied $key {0 0 0} }
    lassign [dict get $occupied $key] count sum_x sum_y
    dict set occupied $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# Each cluster keeps its place and clock domain. Clusters added later take
# the name of their grid cell, with a count behind it where that name is
# taken.
set ::clusters {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $occupied "$column $row"]} continue
        lassign [dict get $occupied "$column $row"] count sum_x sum_y
        if {$count < $::env(SPARE_MIN_LOGIC)} continue
        set place [outside_macros [expr {round($sum_x / double($count))}] [expr {round($sum_y / double($count))}]]
        dict set ::clusters spare_${column}_$row [list {*}$place clk]
    }
}
puts "spare: [dict size $::clusters] clusters on a $columns x $rows grid, pitch [format %.2f [expr {$pitch_x / $dbu}]] x [format %.2f [expr {$pitch_y / $dbu}]] um"

# ---------------------------------------------------------------- clock domains
# A spare flop takes the clock net of the nearest flop of its domain that
# no clock gate stands in front of, since a spare on a gated clock would
# capture only when that gate opens. The tree is built after this stage,
# so the spares are balanced like every other flop.
proc clock_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $found [$current getName]]} continue
        dict set found [$current getName] 1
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

set clock_domain {}
foreach clock [list clk $::env(SCAN_FABRIC_CLOCK)] {
    foreach name [dict keys [clock_nets [[$block findBTerm $clock] getNet]]] {
        dict set clock_domain $name $clock
    }
}

set ::domain_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [pin_net $inst CLK]
    if {$clock eq "NULL" || ![dict exists $clock_domain [$clock getName]]} continue
    dict lappend ::domain_flops [dict get $clock_domain [$clock getName]] [list $inst [centre $inst]]
}

# ---------------------------------------------------------------- spare cells
# Every input of a spare is tied low through the ties of its cluster, at
# most SPARE_TIE_LOADS inputs a tie, and its outputs stay open. A cell
# added to a cluster fills the ties that it has before a new tie is put
# in. The spare flops are scan flops with their clock, scan input and scan
# enable wired, so a fix that takes one keeps full scan. The spare clock
# gate's clock is tied low with its enables, since a gate on a leaf would
# load it and toggle its latch in every cycle.
set tie_master  [$db findMaster $::env(SPARE_TIE)]
set tie_loads   $::env(SPARE_TIE_LOADS)
set ::ties      {}
set ::spares    {}
set spare_flops {}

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
            if {$pin eq "SI" && [string match SDF* $master]} { return $iterm }
            if {$pin eq "A" && [string match scan_out_buffer* [$inst getName]]} { return $iterm }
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

# hang_flop SPARE DOMAIN puts a spare flop on the clock net and scan enable
# of the nearest flop of the domain, and splices it into the chain right
# after that flop. Most flops of 3.1 stand behind clock gates, which the
# domain leaves out, so the nearest free-running flop can lie beyond the
# flop reach, and the spare stays at its cluster.
proc hang_flop {inst domain} {
    global block spare_flops
    set here [centre $inst]
    set best {}
    foreach entry [dict get $::domain_flops $domain] {
        lassign $entry flop place
        set gap [distance $here $place]
        if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $flop] }
    }
    lassign $best gap nearest
    [$inst findITerm CLK] connect [pin_net $nearest CLK]
    [$inst findITerm SE]  connect [pin_net $nearest SE]
    set sink [scan_sink $nearest]
    set path [$sink getNet]
    $sink disconnect
    [$inst findITerm SI] connect $path
    set output [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $output
    $sink connect $output
    lappend spare_flops $inst
}

proc tie_inputs {cluster inputs} {
    global block tie_master tie_loads
    lassign [dict get $::clusters $cluster] x y
    set pool [expr {[dict exists $::ties $cluster] ? [dict get $::ties $cluster] : {}}]
    foreach iterm $inputs {
        set index [lsearch -exact [lmap entry $pool {expr {[lindex $entry 1] < $tie_loads}}] 1]
        if {$index < 0} {
            set index [llength $pool]
            set cell [odb::dbInst_create $block $tie_master "${cluster}_tie_$index"]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${cluster}_low_$index"]
            foreach mterm [$tie_master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL"} { [$cell findITerm [$mterm getName]] connect $net }
            }
            lappend ::spares [list $cell $cluster]
            lappend pool [list $net 0]
        }
        lassign [lindex $pool $index] net count
        $iterm connect $net
        lset pool $index [list $net [incr count]]
    }
    dict set ::ties $cluster $pool
}

# add_spares CLUSTER MASTERS puts one cell of each master into the cluster.
proc add_spares {cluster masters} {
    global block db
    lassign [dict get $::clusters $cluster] x y domain
    set inputs {}
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no spare master $master_name" }
        set type  [string tolower [regsub {_ASAP7_75t_\w+$} $master_name ""]]
        set index 0
        while {[$block findInst "${cluster}_${type}_$index"] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block $master "${cluster}_${type}_$index"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ::spares [list $inst $cluster]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin [$mterm getName]
            if {[string match SDF* $master_name] && $pin in {CLK SE SI}} continue
            lappend inputs [$inst findITerm $pin]
        }
        if {[string match SDF* $master_name]} { hang_flop $inst $domain }
    }
    tie_inputs $cluster $inputs
}

set base_cells   $::env(SPARE_CELLS)
set double_cells [lsearch -inline -all -not $base_cells SDF*]
set flop_cell    [lindex [lsearch -inline -all $base_cells SDF*] 0]

dict for {cluster entry} $::clusters {
    add_spares $cluster $base_cells
}

# The fabric clock's registers are few and stand in the north window. Its
# spare flops go beside them, on the hclk net and in the hclk chain.
set sum_x 0
set sum_y 0
set fabric_flops [dict get $::domain_flops $::env(SCAN_FABRIC_CLOCK)]
foreach entry $fabric_flops {
    lassign [lindex $entry 1] cx cy
    set sum_x [expr {$sum_x + $cx}]
    set sum_y [expr {$sum_y + $cy}]
}
set count [llength $fabric_flops]
dict set ::clusters spare_$::env(SCAN_FABRIC_CLOCK) [list [expr {round($sum_x / double($count))}] \
    [expr {round($sum_y / double($count))}] $::env(SCAN_FABRIC_CLOCK)]
add_spares spare_$::env(SCAN_FABRIC_CLOCK) [lrepeat $::env(SPARE_FABRIC_FLOPS) $flop_cell]

global_connect
detailed_placement

# ---------------------------------------------------------------- coverage with each spare taken out
# The plan is checked on the legal places. A cluster whose spare, taken
# out, leaves cells beyond the reach of every other spare of that type gets
# a second gate of each kind and a second clock gate, or one more flop.
# Cells that no spare of a type reaches, or that a doubled cluster still
# leaves, get a cluster of their own. The check repeats on the new places
# until nothing is left to mend.
proc plan_actions {pass} {
    set layout $::stage_dir/plan_$pass.def
    write_def $layout
    set command [list $::env(PYTHON) flow/grade1200/spare_plan.py --def $layout --lefs {*}$::env(CELL_LEFS) \
        {*}$::env(MACRO_LEFS) --types {*}[lsort -unique [concat $::env(SPARE_CELLS) $::env(SPARE_TIE)]] \
        --skip $::env(SPARE_UNCOUNTED) --distance $::env(SPARE_DISTANCE) \
        --type-distance {*}[lmap master [lsort -unique [lsearch -inline -all $::env(SPARE_CELLS) SDF*]] {
            format %s=%s $master $::env(SPARE_FLOP_DISTANCE)
        }]]
    set output [exec {*}$command 2>@ stderr]
    file delete $layout
    set actions {}
    foreach line [split $output \n] {
        if {[string match "#*" $line]} {
            puts "  $line"
        } elseif {[llength $line]} {
            lappend actions $line
        }
    }
    return $actions
}

set doubled {}
set added   {}
for {set pass 1} {1} {incr pass} {
    set actions [plan_actions $pass]
    puts "coverage pass $pass: [llength $actions] changes"
    if {![llength $actions]} break
    if {$pass > $::env(SPARE_PASSES)} { error "spare coverage still fails after $::env(SPARE_PASSES) passes" }
    foreach action $actions {
        puts "  $action"
        switch -- [lindex $action 0] {
            double {
                add_spares [lindex $action 1] $double_cells
                lappend doubled [lindex $action 1]
            }
            flop {
                add_spares [lindex $action 1] [list $flop_cell]
            }
            add {
                lassign [outside_macros [expr {round([lindex $action 1] * $dbu)}] [expr {round([lindex $action 2] * $dbu)}]] x y
                set cluster spare_[join [grid_cell $x $y] _]
                for {set index 1} {[dict exists $::clusters $cluster]} {incr index} {
                    set cluster spare_[join [grid_cell $x $y] _]_$index
                }
                dict set ::clusters $cluster [list $x $y clk]
                add_spares $cluster $base_cells
                lappend added $cluster
            }
            default { error "unknown plan action: $action" }
        }
    }
    global_connect
    detailed_placement
}

set tie_count 0
set tie_most  0
dict for {cluster pool} $::ties {
    foreach entry $pool {
        incr tie_count
        set tie_most [expr {max($tie_most, [lindex $entry 1])}]
    }
}
puts "spare: [llength $::spares] cells in [dict size $::clusters] clusters, [llength $spare_flops] flops, $tie_count ties of at most $tie_most inputs"
puts "spare: [llength $doubled] clusters doubled ([join [lsort $doubled]]), [llength $added] added ([join [lsort $added]])"

# every spare input is held or hung
foreach entry $::spares {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
            error "spare input [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}

# The later stages size, remove and rebuild cells that were put in by hand,
# and their repair would give each tied pin a tie of its own. The spares
# and their tie nets are therefore kept as they are. The spare flops stay
# free, because the clock tree stage moves every clock pin onto its trunk.
foreach entry $::spares {
    set inst [lindex $entry 0]
    if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
dict for {cluster pool} $::ties {
    foreach entry $pool { [lindex $entry 0] setDoNotTouch 1 }
}

# ---------------------------------------------------------------- scan chains
# chain lengths, walked back from each scan output
proc chain_length {chain} {
    set net   [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    while {1} {
        if {[llength [$net getBTerms]] && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} {
            return $flops
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan chain $chain is broken at [$net getName]" }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr flops
            set net [pin_net $inst SI]
        } else {
            set net [pin_net $inst A]
        }
    }
}

set stitch {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set domain [expr {$chain == $::env(SCAN_FABRIC_CHAIN) ? $::env(SCAN_FABRIC_CLOCK) : "clk"}]
    set length [chain_length $chain]
    lappend stitch [format "chain %2d  %-6s %4d flops" $chain $domain $length]
    if {$length > $::env(SCAN_MAX_LENGTH)} { error "scan chain $chain holds $length flops, over $::env(SCAN_MAX_LENGTH)" }
}
puts [join $stitch \n]

# ---------------------------------------------------------------- decap
# Decap takes the free sites of the tiles where the charge of a cycle is
# drawn, by the rule of the specification, Section 15.3. A cell's charge
# is its power over the supply and the clock rate, at vectorless activity,
# and an SRAM's assumed power counts in the tiles along its pin edge. The
# tiles are taken from the largest charge down until they hold the stated
# share of the total.
set tile [expr {round($::env(DECAP_TILE) * $dbu)}]
set corner [sta::cmd_corner]
set_power_activity -input -activity $::env(DECAP_ACTIVITY)
estimate_parasitics -placement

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
        set box    [$inst getBBox]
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

# The decap is fixed. Left movable, it made the legalizer place the whole
# core again when the tree's trunk buffers went in, and moved decap by up
# to 99 um and the logic by 11 um on average.
set row_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# The tree stage hangs each SRAM on a buffer of its own beside the SRAM's
# clock pin, and the legalizer takes it from there to the nearest free
# sites outside the halo. Sites near the pin therefore get no decap.
set clock_pins {}
set clearance  [expr {round($::env(DECAP_CLOCK_CLEARANCE) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL"} { error "SRAM [$inst getName] has no clk pin" }
    set box [$pin getBBox]
    lappend clock_pins [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

# clear_of_pins ROW X0 X1 gives the parts of a gap outside every clearance
# box, on the row's sites.
proc clear_of_pins {row x0 x1} {
    set box    [$row getBBox]
    set origin [$box xMin]
    set site   [[$row getSite] getWidth]
    set parts  [list [list $x0 $x1]]
    foreach pin $::clock_pins {
        lassign $pin left bottom right top
        if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
        set left  [expr {$origin + (($left - $origin) / $site) * $site}]
        set right [expr {$origin + (($right - $origin + $site - 1) / $site) * $site}]
        set kept {}
        foreach part $parts {
            lassign $part a b
            if {$b <= $left || $a >= $right} { lappend kept $part; continue }
            if {$a < $left}  { lappend kept [list $a $left] }
            if {$b > $right} { lappend kept [list $right $b] }
        }
        set parts $kept
    }
    return $parts
}

# free gaps of every row, with the flavour and tile of each
set gaps      {}
set free_area 0
set tile_free {}
foreach row [$block getRows] {
    set box    [$row getBBox]
    set y      [$box yMin]
    set height [$box dy]
    set cells  {}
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
            set free_area [expr {$free_area + ($x0 - $start) * $height}]
            set flavour  [expr {$left ne "" ? [flavour_of $left] : ($inst ne "" ? [flavour_of $inst] : "")}]
            set gap_tile "[expr {(($start + $x0) / 2) / $tile}] [expr {($y + $height / 2) / $tile}]"
            if {$flavour ne "" && [dict exists $tiles $gap_tile]} {
                foreach part [clear_of_pins $row $start $x0] {
                    lassign $part a b
                    lappend gaps [list $row $a $b $flavour $gap_tile]
                    dict incr tile_free $gap_tile [expr {($b - $a) * $height}]
                }
            }
        }
        if {$x1 > $start} { set start $x1 }
        if {$inst ne ""} { set left $inst }
    }
}

# ---------------------------------------------------------------- reserve for the tree and repair
# The tree and the repair put cells in after this stage. Each tile keeps
# DECAP_MARGIN times the growth that they caused there in a build without
# this stage (the table DECAP_GROWTH), plus DECAP_FLOOR.
set growth {}
set table [open $::env(DECAP_GROWTH)]
foreach line [split [read $table] \n] {
    if {[string match "#*" $line] || ![llength $line]} continue
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]] || ![string is double [lindex $line 2]]} {
        error "unreadable line in $::env(DECAP_GROWTH): $line"
    }
    lassign $line column row area
    dict set growth "$column $row" $area
}
close $table
if {![dict size $growth]} { error "no tile in $::env(DECAP_GROWTH)" }

set reserve       {}
set reserve_total 0.0
set reserve_grown 0
dict for {key free} $tile_free {
    set grown  [expr {[dict exists $growth $key] ? [dict get $growth $key] : 0.0}]
    set wanted [expr {($::env(DECAP_MARGIN) * $grown + $::env(DECAP_FLOOR)) * $dbu * $dbu}]
    dict set reserve $key [expr {min(1.0, $wanted / double($free))}]
    set reserve_total [expr {$reserve_total + min($wanted, $free)}]
    if {$grown > 0} { incr reserve_grown }
}
puts [format "decap: reserve of %.1f um2 kept free in %d tiles, %d of which have a growth figure" \
    [expr {$reserve_total / double($dbu * $dbu)}] [dict size $reserve] $reserve_grown]

# ---------------------------------------------------------------- decap cells
# A tile's reserve is kept in pieces of at least DECAP_CHUNK at the right
# end of a gap, beside a cell that the legalizer can shift. A sliver of a
# few sites holds no buffer, so the tile's share is carried from gap to gap
# until it makes a piece, and the sites left over behind the decap count
# against it.
set chunk       [expr {round($::env(DECAP_CHUNK) * $dbu)}]
set owed        {}
set decaps      0
set decap_area  0
set decap_count {}
foreach gap $gaps {
    lassign $gap row start end flavour key
    set height [[$row getBBox] dy]
    set site   [[$row getSite] getWidth]
    set width  [expr {$end - $start}]
    set debt   [expr {([dict exists $owed $key] ? [dict get $owed $key] : 0.0) + [dict get $reserve $key] * $width * $height}]
    set keep   [expr {$debt > 0 ? min($width, max($debt / $height, $chunk)) : 0}]
    set limit  [expr {$start + int(($width - $keep) / $site) * $site}]
    set x      $start
    foreach master [dict get $decap_masters $flavour] {
        set size [$master getWidth]
        while {$x + $size <= $limit} {
            set decap [odb::dbInst_create $block $master "decap_$decaps"]
            $decap setOrient [$row getOrient]
            $decap setLocation $x [[$row getBBox] yMin]
            $decap setPlacementStatus FIRM
            incr decaps
            dict incr decap_count [$master getName]
            set decap_area [expr {$decap_area + $size * [$master getHeight]}]
            set x [expr {$x + $size}]
        }
    }
    dict set owed $key [expr {$debt - ($end - $x) * $height}]
}

set listing [open $stage_dir/reserve.txt w]
puts $listing "# tile column, row, sites kept free (um2), free sites before decap (um2)"
foreach key [lsort -dictionary [dict keys $tile_free]] {
    set free [dict get $tile_free $key]
    set kept [expr {[dict get $reserve $key] * $free - [dict get $owed $key]}]
    puts $listing [format "%3d %3d %7.2f %7.2f" {*}$key [expr {$kept / double($dbu * $dbu)}] [expr {$free / double($dbu * $dbu)}]]
}
close $listing

puts [format "decap: %d cells, %.1f um2 in %d tiles of %s um, %.1f%% of the %.1f um2 of free sites" $decaps \
    [expr {$decap_area / double($dbu * $dbu)}] [dict size $tiles] $::env(DECAP_TILE) \
    [expr {100.0 * $decap_area / $free_area}] [expr {$free_area / double($dbu * $dbu)}]]
dict for {master count} $decap_count {
    puts [format "  %-24s %6d" $master $count]
}

# ---------------------------------------------------------------- legal places
global_connect
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- slow corner timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# ---------------------------------------------------------------- results
set listing [open $stage_dir/spares.txt w]
foreach entry $::spares {
    lassign $entry inst cluster
    lassign [centre $inst] x y
    puts $listing [format "%-32s %-24s %-14s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] $cluster \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing

set listing [open $stage_dir/stitch.txt w]
puts $listing [join $stitch \n]
close $listing

write_db  $stage_dir/3_spares.odb
write_def $stage_dir/3_spares.def

set physical_only {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $stage_dir/3_spares.v
