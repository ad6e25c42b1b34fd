# ============================================================================
# finish.tcl
# Filler cells and supply connections on the routed layout
# ============================================================================

set stage_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------- design
read_db $::env(INPUT_DB)
source flow/views.tcl

# ---------------------------------------------------------------- filler cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------- results
write_db  $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
