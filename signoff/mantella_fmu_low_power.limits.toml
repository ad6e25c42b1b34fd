# Mantella-FMU low-power release: the specification's limits for the flat macro

kind  = "block"
kit   = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail, bump to cell

[routing]
top_layer        = "M7"            # signal and clock routing on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeram7_256x256 = 2.25, fakeram_256x64 = 0.675, fakeram7_256x34 = 0.675 }   # 2.0 and 0.6 mW at 1.0667 GHz, scaled to 1.2 GHz
workload = "test=workload"         # the whole sustained workload run, as measured for the compact release

[timing]
max_delay_ns = 0.8333              # longest bound on a crossing or an asynchronous input

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8333            # 1.2 GHz core clock, LPDDR5X-9600 / 8
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5               # 400 MHz fabric clock
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name      = ["chain_w_*", "chain_e_*"]   # abutting neighbour
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["kp_*"]                     # keypoint detector across the die
modes     = ["func"]
input_ns  = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6.0

[[timing.port]]
name      = ["res_*"]                    # match results
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6.0

[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready",
             "hrdata*", "hreadyout", "hresp", "irq"]   # AHB-Lite configuration port, fabric clock
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6.0

[[timing.port]]
name       = ["*"]                       # clocks, resets and test ports
modes      = ["func"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 6.0

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 6.0

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_lane_cycles_per_candidate"   # L x cycles per candidate, sustained workload
max    = 66.0

[[goal]]
figure = "die_area_um2"                      # the 249.48 x 124.74 um outline of the compact release, unchanged
min    = 31119.9
max    = 31120.3

[[goal]]
figure = "power_mw"                          # at TT over the workload run: 59.91 mW of the compact release less 15%
max    = 54.9                                # of its 33.05 mW of cells and assumed SRAM power
