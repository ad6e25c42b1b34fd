# ============================================================================
# synth.tcl
# Synthesis of mantella_fmu with gatesyn
# ============================================================================

set top         $::env(SYNTH_TOP)
set result_dir  $::env(SYNTH_DIR)
set lanes       $::env(LANES)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
# The slow-corner cells come first and set the units (ps, fF). RVT is read
# for the boundary driver that the constraints name, and barred from use.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# No scan twin exists for the Q-output flops, and scan and clock-gate cells are
# placed by the flow or the RTL alone.
set_dont_use $::env(SYNTH_DONT_USE)

# ---------------------------------------------------------------- design
# Registers stay one for one with the RTL, in their own polarity, because
# the sign-off's register check and the equivalence check pair them by name
# and can't follow registers that are joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter LANES=$lanes $::env(RTL_FILES)
link_design

# An always-enabled clock gate would be dropped as a plain wire otherwise.
set_dont_touch [get_cells -hierarchical * -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------- build
synthesize -effort $::env(SYNTH_EFFORT) -stages $result_dir/stages

# ---------------------------------------------------------------- reports
report_results                  > $result_dir/results.rpt
report_cell_usage -flat         > $result_dir/cells.rpt
report_design_area              > $result_dir/area.rpt
report_estimate                 > $result_dir/estimate.rpt
report_checks -path_count 20    > $result_dir/timing.rpt
report_wns                      > $result_dir/wns.rpt
report_tns                      > $result_dir/tns.rpt

write_netlist $result_dir/$top.v
