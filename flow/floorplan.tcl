# ============================================================================
# floorplan.tcl
# Outline, macros, pins, scan flops, taps and power grid
# ============================================================================

set stage_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------- design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/views.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(LAYOUT_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $stage_dir/floorplan_plan.tcl

# ---------------------------------------------------------------- outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------- macros
foreach place $macro_places {
    lassign $place name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    if {![$inst isPlaced]} {
        error "macro [$inst getName] has no place in the plan"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        error "macro [$inst getName] is turned [$inst getOrient]"
    }
    $inst setPlacementStatus FIRM
}
puts "macros placed: $macro_count"

# Soft blockages keep global placement out of the read channels between
# facing banks, so that the bank pins keep room for their vias and the buses
# for their tracks.
foreach box $bank_channels {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# ---------------------------------------------------------------- pins
foreach place $pin_places {
    lassign $place name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

# ---------------------------------------------------------------- scan flip-flops
source flow/scan_swap.tcl

# ---------------------------------------------------------------- taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# ---------------------------------------------------------------- power grid
source flow/pdn.tcl

# ---------------------------------------------------------------- results
write_db  $stage_dir/2_floorplan.odb
write_def $stage_dir/2_floorplan.def
