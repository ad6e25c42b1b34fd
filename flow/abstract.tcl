# ============================================================================
# abstract.tcl
# LEF abstract of the placed macro
# ============================================================================

read_db $::env(INPUT_DB)

# Occupied layers are blocked whole, so the top can route over the macro
# only on the layers that it leaves free.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
