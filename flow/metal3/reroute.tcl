# ============================================================================
# reroute.tcl
# Metal-only single-candidate reject on release 1.2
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
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- connections of the fix
# Each line is a pin and the net it is wired to (specification, Section
# 16.3). A spare's output gets a new net. A 1.2 net is named with the cell
# that drives it in 1.2, which the stage checks before it touches anything,
# so that a rebuilt 1.2 database with other names stops here.
set drivers {
    _12152_      _36150_/Y
    net2149      rebuffer2149/Y
    _12116_      _36114_/Y
    _12114_      _36112_/Y
    _11975_      _35973_/Y
    eco_net5916  _36626__eco6014/Y
    net2853      rebuffer2853/Y
    net1381      rebuffer1381/Y
    net6024      rebuffer6155/Y
    _33090_      remap4309/Y
    net417       rebuffer417/Y
    spare_6_4_sdfhx1_1_scan  spare_6_4_sdfhx1_1/QN
    spare_8_3_sdfhx1_0_scan  spare_8_3_sdfhx1_0/QN
}

set connections {
    spare_6_4_nand2x1_0/A    _12152_
    spare_6_4_nand2x1_0/B    net2149
    spare_6_4_nand2x1_0/Y    metal3_written_n
    spare_6_4_oai22x1_0/A1   _12116_
    spare_6_4_oai22x1_0/A2   metal3_written_n
    spare_6_4_oai22x1_0/B1   _12114_
    spare_6_4_oai22x1_0/B2   spare_6_4_sdfhx1_1_scan
    spare_6_4_oai22x1_0/Y    metal3_reject_next
    spare_6_4_sdfhx1_1/D     metal3_reject_next
    spare_6_4_invx4_0/A      spare_6_4_sdfhx1_1_scan
    spare_6_4_invx4_0/Y      metal3_reject_single
    spare_6_4_ao22x1_0/A1    _11975_
    spare_6_4_ao22x1_0/A2    metal3_reject_single
    spare_6_4_ao22x1_0/B1    eco_net5916
    spare_6_4_ao22x1_0/B2    eco_net5916
    spare_6_4_ao22x1_0/Y     metal3_read_value_8
    _36627__eco6013/A1       metal3_read_value_8

    spare_8_3_nand2x1_0/A    metal3_reject_single
    spare_8_3_nand2x1_0/B    net2853
    spare_8_3_nand2x1_0/Y    metal3_copied_n
    spare_8_3_oai22x1_0/A1   net1381
    spare_8_3_oai22x1_0/A2   metal3_copied_n
    spare_8_3_oai22x1_0/B1   net6024
    spare_8_3_oai22x1_0/B2   spare_8_3_sdfhx1_0_scan
    spare_8_3_oai22x1_0/Y    metal3_copy_next
    spare_8_3_sdfhx1_0/D     metal3_copy_next
    spare_8_3_oai21x1_0/A1   _33090_
    spare_8_3_oai21x1_0/A2   spare_8_3_sdfhx1_0_scan
    spare_8_3_oai21x1_0/B    net417
    spare_8_3_oai21x1_0/Y    metal3_valid_kept_n
    spare_8_3_invx1_0/A      metal3_valid_kept_n
    spare_8_3_invx1_0/Y      metal3_valid_kept
    _54713_/A3               metal3_valid_kept
}

proc find_iterm {pin_name} {
    set slash [string last / $pin_name]
    set inst  [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "no cell for $pin_name" }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "no pin $pin_name" }
    return $iterm
}

foreach {net_name pin_name} $drivers {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name in the 1.2 database" }
    if {[[find_iterm $pin_name] getNet] ne $net} { error "$net_name is not driven by $pin_name" }
}

# ---------------------------------------------------------------- rewiring
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

set touched {}
foreach {pin_name net_name} $connections {
    set iterm [find_iterm $pin_name]
    set old   [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    $iterm connect $net
    dict set touched $net_name 1
}

set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    lappend changed $net
}
puts "change: [llength $changed] nets with changed pins"
foreach net $changed {
    puts "  net [$net getName]: [llength [net_pins $net]] pins"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

write_def $stage_dir/patched.def

# ---------------------------------------------------------------- routing of the changed nets
# Every other signal net is held by its wiring, made into special wiring
# for this session, so that the router neither reroutes nor moves it. The
# changed nets' new wiring is then spliced into the patched DEF.
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

set changed_names {}
foreach net $changed { dict set changed_names [$net getName] 1 }
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_names [$net getName]]} continue
    hold_wire $net
    incr held
}
puts "change: $held nets held by their wiring"

global_route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $stage_dir/drc.rpt -verbose 1
write_def $stage_dir/routed.def

set listing [open $stage_dir/changed_nets.txt w]
puts $listing [join [lsort [dict keys $changed_names]] \n]
close $listing

set used {}
foreach {pin_name net_name} $connections {
    set cell [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    if {[string match spare_* $cell]} { dict set used $cell 1 }
}
set listing [open $stage_dir/used_spares.txt w]
puts $listing [join [lsort [dict keys $used]] \n]
close $listing
