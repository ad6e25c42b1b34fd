# ============================================================================
# abstract.tcl
# LEF abstract of the grade, from its final DEF
# ============================================================================

# The database is read back from the final DEF, as that of release 1.3 was,
# so that the abstract lists the supply pins first and keeps the pin order
# of the released 1.3 LEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
