# ============================================================================
# views.sdc
# Timing view constraints of the 1.2 GHz grade, ps and fF
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 833.3 [get_ports clk]
create_clock -name hclk -period 2500  [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

# ---------------------------------------------------------------- mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- boundary
# Every input, the clocks included, gets a fixed transition and no driving
# cell. The model's tables cover any transition, but a driving cell's own
# delay would enter every arc through the clock port, and the top's tree
# would then count it again.
set_input_transition 20 [all_inputs]

set_load 4.0 [get_ports {chain_e_data[*] chain_e_valid chain_e_last chain_e_dest[*] chain_w_credit}]
set_load 6.0 [get_ports {kp_ready res_data[*] res_valid hrdata[*] hreadyout hresp irq scan_out[*]}]

# No port delays, so that the model holds the macro's own port arcs and the top adds its neighbours' delays.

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
