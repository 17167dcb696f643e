# beas-rre revision B: release 1.1's function laid out anew for lower power, with the released block's limits
kind = "block"
kit = "sky130hd"
# about 37,000 cells planned; twice that as the ceiling
cells = 74000

# static drop per rail
[limits]
ir_drop_pct = 3

# signals on met1 to met4, met5 power only
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM taken at 5 mW for the drop analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# functional clocks, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 26.667
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 16.026
uncertainty_ns = [0.05, 0.481]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets in functional mode; a single stated delay is the maximum, with zero as the minimum
[[timing.port]]
name = "s_cir_*"
modes = ["func"]
input_ns = [0.5, 7.2]
output_ns = [0.5, 7.2]

[[timing.port]]
name = "s_raw_*"
modes = ["func"]
input_ns = [0.4, 8.0]
output_ns = [0.4, 8.0]

[[timing.port]]
name = "m_raw_*"
modes = ["func"]
input_ns = [0.4, 8.0]
output_ns = [0.4, 8.0]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 13.3]

[[timing.port]]
name = "m_res_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# boundary drive and load for every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# throughput with four lanes: a round of 16 slots, each with three responders
[[goal]]
figure = "bench_round_cycles"
max = 17600

[[goal]]
figure = "bench_max_slot_cycles"
max = 1100

# outline fixed at RTL freeze: the 1.4:1 rectangle that a 45% starting utilization gives,
# macros counted (2,937 x 2,105 um)
[[goal]]
figure = "die_area_um2"
max = 6190000

# power recovery: the workload's power at least 6.8% below release 1.1's 117.99 mW (run 022),
# in the same outline and with no more cell area than release 1.1's 552,087 um2
[[goal]]
figure = "power_mw"
max = 110.0

[[goal]]
figure = "cell_area_um2"
max = 552000
