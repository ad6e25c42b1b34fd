# ============================================================================
# eco_hold.tcl
# Hold at FF alone, then setup and limits at SS
# ============================================================================

# With both corners loaded, a full adder's arc read 18.9 ps better at FF
# than with the fast corner alone, so the ECO's own repair can leave ends
# under the margin that the flow's one-corner report then finds. This pass
# loads the fast corner alone, pads every end under the margin, routes the
# changed nets again and repeats until none is left.
set stage_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------- design
read_db $::env(INPUT_DB)
source flow/views.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block  [ord::get_db_block]
set margin $::env(ECO_FAST_HOLD_MARGIN)

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc ends_under {margin} {
    llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
}

# ---------------------------------------------------------------- rounds
for {set round 1} {$round <= 4} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stage_dir/7_eco_fast.spef
    read_spef $stage_dir/7_eco_fast.spef
    set worst [sta::worst_slack -min]
    set under [ends_under $margin]
    puts [format "round %d: worst hold at FF %.1f ps, %d ends under %s ps" $round $worst $under $margin]
    if {$under == 0 || $round == 4} break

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

    foreach inst [$block getInsts] {
        if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin [expr {$margin + 1}] {*}$::env(ECO_HOLD_OPTIONS)
    set_dont_use $hold_buffers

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
    puts "round $round: $changed cells new or resized, $rerouted nets to route again"

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    global_route -end_incremental
    if {$rerouted > 0} {
        detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -output_drc $stage_dir/drc_hold_$round.rpt -verbose 1
    }
}

if {$under > 0} {
    error "$under ends stay under $margin ps of hold at FF after three rounds"
}

# ---------------------------------------------------------------- results
write_db  $stage_dir/7_eco.odb
write_def $stage_dir/7_eco.def

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $stage_dir/7_eco.v

# ---------------------------------------------------------------- check at SS
# The rounds see the fast corner alone, so a hold cell or a resized port
# buffer can cost setup or break a slew or load limit at SS unseen. The
# written database is read again with the slow corner alone, since with
# both corners loaded the fast arcs read differently.
set ::env(INPUT_DB) $stage_dir/7_eco.odb
ord::clear
source flow/lowpower/ss_check.tcl
