# ============================================================================
# clock_trunk.tcl
# Core clock trunk from the north pin to the centre
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set root   [$block findNet clk]
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]

# ---------------------------------------------------------------- sinks off the root
set sinks [$root getITerms]
foreach iterm $sinks {
    $iterm disconnect
}

# ---------------------------------------------------------------- trunk buffers
# One buffer stands inside the clk pin at the north edge and one at the die
# centre, where the tree builder splits the tree towards the quadrants.
proc trunk_buffer {name input x y} {
    set buffer [odb::dbInst_create $::block $::trunk_master $name]
    set net    [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

set pin_x    [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set north    [trunk_buffer clk_trunk_north $root $pin_x [expr {[$die yMax] - 4 * $dbu}]]
set centre   [trunk_buffer clk_trunk_centre $north $centre_x $centre_y]

foreach iterm $sinks {
    $iterm connect $centre
}
detailed_placement

# ---------------------------------------------------------------- trunk rule
# The trunk nets are routed at twice the spacing, against crosstalk over
# their length. Twice the width as well left global routing one track short
# on M6, where the straps take most of the tracks.
create_ndr -name clock_trunk -width *1 -spacing *2
foreach net [list $root $north] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
