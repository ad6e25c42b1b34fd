# ============================================================================
# views_shift.sdc
# Scan shift timing view constraints in ps and fF
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

# ---------------------------------------------------------------- mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets are held released while the chains shift, as in the shift
# mode's own constraints.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# ---------------------------------------------------------------- boundary
# A fixed transition and no driving cell on every input, clocks included,
# because a driving cell's delay would enter every arc through the clock
# port and the top's tree would count it again.
set_input_transition 20 [all_inputs]

# Shift mode loads every output alike, the chain's included.
set_load 6.0 [all_outputs]

# No port delays, so that the model holds the macro's own port arcs.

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
