# ============================================================================
# timing.tcl
# Failing ends, worst paths by class and power
# ============================================================================

set report_dir $::env(REPORT_DIR)
set name       $::env(MODE)_$::env(CORNER)
file mkdir $report_dir

# ---------------------------------------------------------------- design
read_db $::env(INPUT_DB)
source flow/views.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------- parasitics and clocks
# A placed design has no tree, so its clocks stay ideal and its port delays
# count from the clock edge, as in the placement stage. After the tree the
# clocks are propagated and the port delays count from the mean arrival.
switch -- $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    extracted { read_spef $::env(SPEF) }
}
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- failing and near ends
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 50 \
    -digits 1 > $report_dir/${name}_ends.rpt
report_worst_slack -max -digits 1 > $report_dir/${name}_wns.rpt
report_tns -max -digits 1 > $report_dir/${name}_tns.rpt

# ---------------------------------------------------------------- worst paths by class
set classes $report_dir/${name}_classes.rpt
close [open $classes w]

proc class_paths {label count args} {
    set out [open $::classes a]
    puts $out "class $label"
    close $out
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded \
        -fields {input_pins fanout} -digits 1 {*}$args >> $::classes
}

class_paths worst 10

# registers of each unit
foreach unit {u_chain u_intake u_loader u_gate u_fetch u_array u_tracker u_final_pass u_ctrl u_bridge} {
    class_paths unit:$unit 3 -to [get_cells $unit.*]
}

# register stages of the longest pipelines
set stages {
    u_array.g_lane*.u_lane.magnitude* u_array.g_lane*.u_lane.square* u_array.sum3* u_array.sum4* u_array.dist_value*
    u_gate.u_*_test.dx* u_gate.u_*_test.dy* u_gate.u_*_test.xx* u_gate.u_*_test.xy* u_gate.u_*_test.yy*
    u_gate.u_*_test.?_low* u_gate.u_*_test.?_high* u_gate.u_*_test.?_term* u_gate.u_*_test.pass*
    u_fetch.row* u_tracker.result_pass* u_final_pass.check_pass* u_final_pass.head*
}
foreach stage $stages {
    class_paths stage:$stage 1 -to [get_cells $stage]
}

# SRAM reads and the SRAM inputs
foreach macro [get_cells *.u_macro] {
    set instance [get_name $macro]
    class_paths read:$instance 1 -from $macro
    class_paths write:$instance 1 -to $macro
}

# clock gate enables
class_paths gate 5 -to [get_pins */ENA]

# crossings between the core and fabric clocks
class_paths crossing:clk_to_hclk 3 -from [get_clocks clk] -to [get_clocks hclk]
class_paths crossing:hclk_to_clk 3 -from [get_clocks hclk] -to [get_clocks clk]

# ports
class_paths in:kp 1 -from [get_ports {kp_data[*] kp_valid kp_last}]
class_paths in:res_ready 1 -from [get_ports res_ready]
class_paths in:chain_w 1 -from [get_ports {chain_w_data[*] chain_w_valid chain_w_last chain_w_dest[*]}]
class_paths in:chain_e_credit 1 -from [get_ports chain_e_credit]
class_paths in:ahb 1 -from [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
class_paths out:kp_ready 1 -to [get_ports kp_ready]
class_paths out:res 1 -to [get_ports {res_data[*] res_valid}]
class_paths out:chain_e 1 -to [get_ports {chain_e_data[*] chain_e_valid chain_e_last chain_e_dest[*]}]
class_paths out:chain_w_credit 1 -to [get_ports chain_w_credit]
class_paths out:ahb 1 -to [get_ports {hrdata[*] hreadyout hresp irq}]

# ---------------------------------------------------------------- power
# No workload is read. Every input toggles in one cycle of ten, so the
# figures serve only to compare trials with each other.
set_power_activity -input -activity 0.1 -duty 0.5
report_power -digits 3 > $report_dir/${name}_power.rpt
