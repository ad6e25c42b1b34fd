# ============================================================================
# pdn.tcl
# Power grid from cell rails to block pins
# ============================================================================

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    lassign $::env(PDN_$layer) width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Vias above M6 are given their cut pitch, because the generated arrays
# otherwise break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.080
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.080
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- SRAM grids
# The macros' supply pins are M4 rails across the whole macro, which the
# core grid's M5 straps cross.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ---------------------------------------------------------------- checks
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are not connected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
