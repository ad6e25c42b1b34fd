# ============================================================================
# shift.sdc
# Scan shift mode constraints of the 1.2 GHz grade, ps and fF
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

# ---------------------------------------------------------------- mode
# Shift mode holds both test controls high: every scan flip-flop takes its
# SI input and every clock gate is forced open, so all chains shift together.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets are held released while the chains shift. Their synchronizers
# are outside the chains, so no shift path starts or ends at a reset pin.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Shift mode loads every output alike, the chain's included.
set_load 6.0 [all_outputs]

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

# ---------------------------------------------------------------- core clock ports
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_inputs [get_ports {chain_w_data[*] chain_w_valid chain_w_last chain_w_dest[*] chain_e_credit
    kp_data[*] kp_valid kp_last res_ready rst_n scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {chain_e_data[*] chain_e_valid chain_e_last chain_e_dest[*] chain_w_credit
    kp_ready res_data[*] res_valid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ---------------------------------------------------------------- fabric clock ports
set fabric [at_mean_arrival hclk]

set fabric_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[15]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp irq scan_out[15]}]
set_input_delay  {*}$fabric -max 3000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ---------------------------------------------------------------- clock crossing
# While shifting every flip-flop takes SI, so the handshake paths between
# the clocks capture nothing. They keep the functional bound all the same,
# and hold is not timed because no chain crosses from one clock to the other.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
