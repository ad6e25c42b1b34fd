# ============================================================================
# picture.tcl
# Picture of a placed layout from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# ---------------------------------------------------------------- picture
save_image -resolution 0.15 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
