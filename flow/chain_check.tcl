# ============================================================================
# chain_check.tcl
# Chain paths between two abutted instances, timed with the models
# ============================================================================

set corner $::env(CORNER)
set report $::env(REPORT)

# ---------------------------------------------------------------- design
read_liberty $::env(MODEL)
read_verilog $::env(CHAIN_TOP)
link_design $::env(CHAIN_TOP_MODULE)

# ---------------------------------------------------------------- clock
# The top balances the roots of the four instances, so the clock reaches
# both clock pins at once, with the transition of the views' constraints.
# It is propagated over a net without wire rather than left ideal. With an
# ideal clock the timer takes each model's own insertion (its clock tree
# arcs) out of the paths, early at one end and late at the other, which
# credits hold with the spread of the insertion.
create_clock -name clk -period $::env(CHAIN_PERIOD) [get_ports clk]
set_input_transition 20 [get_ports clk]
set_propagated_clock [get_clocks clk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ---------------------------------------------------------------- derates
# Only the models' delay arcs are derated here. Their setup and hold arcs
# were written with the block's own derates inside, so a factor on them
# would count those twice.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

# ---------------------------------------------------------------- chain paths
# The beats run from u_west to u_east and the credit back.
set groups [dict create \
    beats  [get_pins {u_east/chain_w_data[*] u_east/chain_w_valid u_east/chain_w_last u_east/chain_w_dest[*]}] \
    credit [get_pins u_west/chain_e_credit]]

report_checks -path_delay max -to [concat {*}[dict values $groups]] -format full_clock_expanded -digits 2 > $report
report_checks -path_delay min -to [concat {*}[dict values $groups]] -format full_clock_expanded -digits 2 >> $report

foreach group {beats credit} {
    foreach {check property} {setup slack_max hold slack_min} {
        set slack($group,$check) [tcl::mathfunc::min {*}[lmap pin [dict get $groups $group] {
            get_property $pin $property
        }]]
    }
    puts [format "%-3s %-7s  setup WNS %8.2f ps  hold WNS %8.2f ps" \
        $corner $group $slack($group,setup) $slack($group,hold)]
}

# A check without a timed path fails as well as one with negative slack.
set verdict [format "%-3s chain  " $corner]
set failed  0
foreach check $::env(CHECKS) {
    set worst [expr {min($slack(beats,$check), $slack(credit,$check))}]
    append verdict [format "%s WNS %8.2f ps  " $check $worst]
    if {$worst < 0 || $worst > 1e20} { set failed 1 }
}
puts "$verdict[expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
