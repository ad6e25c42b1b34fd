# ============================================================================
# func.sdc
# Functional mode constraints of the 1.2 GHz grade, ps and fF
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 833.3 [get_ports clk]
create_clock -name hclk -period 2500  [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

# ---------------------------------------------------------------- mode
# Functional mode holds both test controls low: every scan flip-flop takes
# its D input and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set chain_outputs [get_ports {chain_e_data[*] chain_e_valid chain_e_last chain_e_dest[*] chain_w_credit}]
set_load 4.0 $chain_outputs
set_load 6.0 [get_ports {kp_ready res_data[*] res_valid hrdata[*] hreadyout hresp irq scan_out[*]}]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so their own delays carry
# twice the cell derate at the slow and fast corners.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------- core clock interfaces
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# landmark chain, abutting neighbours
set chain_inputs [get_ports {chain_w_data[*] chain_w_valid chain_w_last chain_w_dest[*] chain_e_credit}]
set_input_delay  {*}$core -max 330 $chain_inputs
set_input_delay  {*}$core -min 0   $chain_inputs
set_output_delay {*}$core -max 330 $chain_outputs
set_output_delay {*}$core -min 0   $chain_outputs

# keypoint stream
set_input_delay  {*}$core -max 515 [get_ports {kp_data[*] kp_valid kp_last}]
set_input_delay  {*}$core -min 0   [get_ports {kp_data[*] kp_valid kp_last}]
set_output_delay {*}$core -max 515 [get_ports kp_ready]
set_output_delay {*}$core -min 0   [get_ports kp_ready]

# result stream
set_output_delay {*}$core -max 420 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core -min 0   [get_ports {res_data[*] res_valid}]
set_input_delay  {*}$core -max 420 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]

# reset, test controls and the core scan chains at 30% of the period
set core_test_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core -max 249.99 $core_test_inputs
set_input_delay  {*}$core -min 0      $core_test_inputs
set_output_delay {*}$core -max 249.99 $core_test_outputs
set_output_delay {*}$core -min 0      $core_test_outputs

# ---------------------------------------------------------------- fabric clock interfaces
set fabric [at_mean_arrival hclk]

# AHB-Lite configuration port
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# reset and the fabric scan chain (chain 15) at 30% of the period
set_input_delay  {*}$fabric -max 750 [get_ports {hresetn scan_in[15]}]
set_input_delay  {*}$fabric -min 0   [get_ports {hresetn scan_in[15]}]
set_output_delay {*}$fabric -max 750 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[15]}]

# ---------------------------------------------------------------- clock crossing
# Register accesses cross by a four-phase handshake through two-flop
# synchronizers, with address and data held stable while sampled. The bound
# keeps the held words and the synchronizer inputs within one core period of
# skew-free wire, and hold is not timed because the receiving side samples
# only after the synchronized request or acknowledge has settled.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
