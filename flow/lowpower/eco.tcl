# ============================================================================
# eco.tcl
# Repair and power recovery on the routed database
# ============================================================================

set stage_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------- design
read_db $::env(INPUT_DB)
source flow/views.tcl
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------- extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/7_eco_before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stage_dir/7_eco_before.spef
}

# ---------------------------------------------------------------- cells and nets before
# Every cell keeps its place, and a net is rerouted only where its pins
# changed, so that the rest of the routing stands.
set block [ord::get_db_block]
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set masters {}
set status  {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set status  [$inst getName] [$inst getPlacementStatus]
}
set pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [net_pins $net]
}

# ---------------------------------------------------------------- setup and hold repair
# Global routes foretell the keypoint inputs' hold cells about 20 ps faster
# than extraction finds them, so setup is repaired once more on the
# extracted wires before hold.
# The kit's decap cells are spacers like its filler, so only the filler is
# taken out, by name, and the decap placed before the tree stays.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::env(FILL_CELLS) $master] >= 0} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
set_dont_use $hold_buffers

# A hold buffer can drive a long wire of the net that it splits, so the
# slew limits are repaired on the new nets before they are placed.
repair_design

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        incr changed
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [dict get $status $name]
    }
}

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins $name] && [dict get $pins $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "ECO: $changed cells new or resized, $rerouted nets to route again"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
global_route -end_incremental

# ---------------------------------------------------------------- detailed route
if {$rerouted > 0} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $stage_dir/drc.rpt -verbose 1
}

# ---------------------------------------------------------------- results
write_db  $stage_dir/7_eco.odb
write_def $stage_dir/7_eco.def

# The netlist leaves out taps and fill, which carry no logic.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $stage_dir/7_eco.v
