# ============================================================================
# final.tcl
# Spliced layout of release 1.3 read back and timed
# ============================================================================

set stage_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------- design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/views.tcl
read_def $stage_dir/7_eco.def
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# ---------------------------------------------------------------- timing of the changed ends
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/8_change_routed.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stage_dir/8_change_routed.spef
}

set ends {}
foreach name [split [string trim [read [open $stage_dir/changed_nets.txt]]] \n] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match *DFF* $master]} {
            lappend ends [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
foreach name {u_ctrl.reg_rdata[8]$_DFFE_PP_ u_tracker.result_pass$_DFFE_PP_} {
    lappend ends [sta::find_pin "$name/D"]
}
foreach end $ends {
    puts [format "routed: %-48s setup %8.1f ps  hold %8.1f ps" [get_full_name $end] \
        [get_property $end slack_max] [get_property $end slack_min]]
}

# ---------------------------------------------------------------- results
write_db $stage_dir/7_eco.odb

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $stage_dir/7_eco.v
