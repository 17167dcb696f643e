# beas_rre, functional mode of the 83.2 MHz grade (release 1.3): clk_core at 499.2 MHz / 6 and
# clk_cfg its divide-by-2. Setup uncertainty stays 3% of the period; clk_rx, clk_fab and every
# port budget in ns are those of the 75 MHz releases. Shift and the common constraints are
# theirs, linked here.

set period {clk_core 12.019 clk_cfg 24.038 clk_rx 16.026 clk_fab 20.000}

# clk_core from the SoC PLL
create_clock -name clk_core -period [dict get $period clk_core] [get_ports clk_core]
set_clock_uncertainty -setup 0.361 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# clk_cfg is the SoC's divide-by-2 of clk_core, edge-aligned, so core and cfg paths are timed as one pair
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.721 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_cfg]

# clk_rx from the radio, asynchronous to the others
create_clock -name clk_rx -period [dict get $period clk_rx] [get_ports clk_rx]
set_clock_uncertainty -setup 0.481 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.050 [get_clocks clk_rx]

# clk_fab for the pass-through slices
create_clock -name clk_fab -period [dict get $period clk_fab] [get_ports clk_fab]
set_clock_uncertainty -setup 0.600 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fab]

# Test ports are held off in functional use. The layout flow sets FLOW_SCAN_FREE and leaves
# them free instead, so that the scan paths it builds get hold repair as well.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # the SoC ties test_mode low outside production test
    set_case_analysis 0 [get_ports test_mode]
    # the SoC ties scan_en low outside production test
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] beas_rre_common.sdc]
