# ============================================================================
# cts.tcl
# Clock trees, gate placement, repair and power recovery
# ============================================================================

set stage_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------- design
read_db $::env(INPUT_DB)
source flow/views.tcl
read_sdc $::env(LAYOUT_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers. Their clock pins come off before the tree is built and
# are hung on the register tree after it.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [list $pin [$pin getNet]]
    $pin disconnect
}

# ---------------------------------------------------------------- clock gates
# The placer leaves a gate where its enable logic pulls it. Standing at the
# centre of its registers, the gate takes the whole branch below it off the
# clock when it closes, and the tree builder balances a short branch.
set gates 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $inst setPlacementStatus PLACED
    incr gates
}
puts "$gates clock gates moved to the centre of their registers"
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- clock trees
# The core clock's trunk to the die centre is built first, and the tree
# builder keeps it and builds the tree below it.
source flow/clock_trunk.tcl
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr root_only -no_inverters

# ---------------------------------------------------------------- SRAM clock buffers
proc register_clock_pin {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]}
}

# Leaf nets lie below the SRAM's old clock net behind buffers alone, so the
# SRAM keeps the clock phase and gate that it had.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            if {[register_clock_pin $iterm]} {
                set leaf 1
            } elseif {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

# Each SRAM gets a buffer of its own, a sibling of the nearest clock buffer
# up to SRAM_CLOCK_LEVELS above the registers (1: a leaf buffer). The
# highest level with a sibling within SRAM_CLOCK_REACH is taken, else the
# leaf level. The buffer drives one pin and so lands at the early side of
# the registers' arrivals, where the SRAM's hold time costs the fewest hold
# cells.
proc sibling_of {net levels} {
    set sibling [net_driver $net]
    for {set level 1} {$level < $levels && $sibling ne "NULL"} {incr level} {
        set input [[$sibling getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return NULL }
        set sibling [net_driver [$input getNet]]
    }
    return $sibling
}

proc nearest_sibling {root levels x y} {
    set best {}
    foreach net [leaf_nets $root] {
        set sibling [sibling_of $net $levels]
        if {$sibling eq "NULL"} continue
        set above [[$sibling getInst] findITerm A]
        if {$above eq "NULL" || [$above getNet] eq "NULL"} continue
        lassign [$sibling getAvgXY] found sibling_x sibling_y
        set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list [$above getNet] $distance]
        }
    }
    return $best
}

set sram_buffer  [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set delay_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_DELAY)]
set dbu         [$block getDbUnitsPerMicron]
dict for {inst entry} $sram_clocks {
    lassign $entry pin root
    lassign [$pin getAvgXY] found pin_x pin_y
    for {set level $::env(SRAM_CLOCK_LEVELS)} {$level >= 1} {incr level -1} {
        set best [nearest_sibling $root $level $pin_x $pin_y]
        if {[llength $best] && ([lindex $best 1] <= $::env(SRAM_CLOCK_REACH) * $dbu || $level == 1)} break
    }
    if {![llength $best]} { error "no leaf net of [$root getName] for [$inst getName]" }
    lassign $best parent distance

    # Above the leaf level a delay buffer in front brings the SRAM back to
    # the early edge of the registers' arrivals, and no earlier.
    set name   [$inst getName]_clock
    if {$level > 1} {
        set delay [odb::dbInst_create $block $delay_buffer ${name}_delay]
        set delayed [odb::dbNet_create $block ${name}_delayed]
        $delayed setSigType CLOCK
        [$delay findITerm A] connect $parent
        [$delay findITerm Y] connect $delayed
        $delay setLocation [expr {$pin_x - 4 * $dbu}] $pin_y
        $delay setPlacementStatus PLACED
        set parent $delayed
    }
    set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {$pin_x - 2 * $dbu}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%-26s from %-30s level %d, %5.1f um from its sibling" [$inst getName] [$parent getName] \
        $level [expr {$distance / double($dbu)}]]
}
global_connect
detailed_placement

# ---------------------------------------------------------------- scan order
source flow/scan_reorder.tcl

# ---------------------------------------------------------------- port budgets after the tree
# The port delays count from the mean clock arrival, which is known only now,
# so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# ---------------------------------------------------------------- timing repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# ---------------------------------------------------------------- power recovery
# Cells on paths with slack to spare are made smaller, never given another
# threshold voltage. The setup repair then takes back any end that the
# recovery left under the margin.
repair_timing -recover_power 100 -setup_margin $::env(SETUP_MARGIN) -skip_vt_swap
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_OPTIONS)
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------- results
write_db  $stage_dir/4_cts.odb
write_def $stage_dir/4_cts.def
