# beas-rre revision C: the 83.2 MHz grade (release 1.3) laid out with spare cells for metal-only changes;
# every limit of the 83.2 MHz grade unchanged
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

# functional clocks, setup uncertainty 3% of the period, hold 50 ps;
# clk_core 83.2 MHz (499.2 MHz / 6), clk_cfg its divide-by-2, edge-aligned; clk_rx and clk_fab as in release 1.0
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.019
uncertainty_ns = [0.05, 0.361]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 24.038
uncertainty_ns = [0.05, 0.721]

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

# port budgets in functional mode, the same delays in ns as in release 1.0 (a larger share of the shorter periods);
# a single stated delay is the maximum, with zero as the minimum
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

# throughput with four lanes, in cycles as in release 1.0: a round of 16 slots, each with three responders
# (17,600 cycles are 211.5 us at 83.2 MHz)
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

# power at 83.2 MHz: the workload's power no more than release 1.1's 117.99 mW at 75 MHz (run 022)
[[goal]]
figure = "power_mw"
max = 118.0
