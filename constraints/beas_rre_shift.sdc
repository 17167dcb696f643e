# beas_rre, scan shift mode: the tester runs every clock port at 40 ns

set period {clk_core 40.0 clk_cfg 40.0 clk_rx 40.0 clk_fab 40.0}

create_clock -name clk_core -period [dict get $period clk_core] [get_ports clk_core]
set_clock_uncertainty -setup 1.200 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# the tester keeps clk_cfg edge-aligned with clk_core, so the pair stays synchronous
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 1 [get_ports clk_cfg]
set_clock_uncertainty -setup 1.200 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_cfg]

create_clock -name clk_rx -period [dict get $period clk_rx] [get_ports clk_rx]
set_clock_uncertainty -setup 1.200 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.050 [get_clocks clk_rx]

create_clock -name clk_fab -period [dict get $period clk_fab] [get_ports clk_fab]
set_clock_uncertainty -setup 1.200 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fab]

# the tester holds test_mode high for the whole test
set_case_analysis 1 [get_ports test_mode]
# the tester holds scan_en high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] beas_rre_common.sdc]
