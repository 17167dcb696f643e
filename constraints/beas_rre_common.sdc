# beas_rre, constraints of both modes, sourced after the clocks and case analysis

# boundary: every port is driven by a buf_4 and loaded with 20 fF
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns transition limit that no cell meets at the
# slow corner. The layout flow reads a copy of the SRAM Liberty that holds every SRAM input to
# 0.5 ns instead; with the macro's own view, as sign-off reads it, this limit holds those pins.
set_max_transition 1.5 [current_design]

# on-chip variation: 5% on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM has a typical view only, so it gets 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

proc port_budget {clock inputs outputs low high} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -min $low [get_ports $inputs]
        set_input_delay {*}$outside -max $high [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -min $low [get_ports $outputs]
        set_output_delay {*}$outside -max $high [get_ports $outputs]
    }
}

# CIR input (clk_rx)
port_budget clk_rx {s_cir_tdata[*] s_cir_tlast s_cir_tvalid} {s_cir_tready} 0.5 7.2

# pass-through entry and exit (clk_fab)
port_budget clk_fab {s_raw_tdata[*] s_raw_tlast s_raw_tvalid} {s_raw_tready} 0.4 8.0
port_budget clk_fab {m_raw_tready} {m_raw_tdata[*] m_raw_tlast m_raw_tvalid} 0.4 8.0

# registers (clk_cfg)
port_budget clk_cfg {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready} {s_axil_awready s_axil_wready
    s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq} 0.0 13.3

# results (clk_core)
port_budget clk_core {m_res_tready} {m_res_tdata[*] m_res_tvalid} 0.0 6.0

# Scan ports are timed on the clock of their own chain (0 to 4 clk_core, 5 clk_cfg, 6 clk_rx,
# 7 clk_fab), so that no chain end is timed across a domain. The tester drives and strobes within
# 30% of its cycle, which leaves the rest for the wire between a chain end and its pin.
foreach {bit clock} {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_cfg 6 clk_rx 7 clk_fab} {
    set tester [expr {0.3 * [dict get $period $clock]}]
    port_budget $clock "scan_in\[$bit\]" "scan_out\[$bit\]" 0.0 $tester
}

# Resets assert asynchronously and are released inside by a reset synchronizer on their own clock.
# Each is referred to that clock and keeps a bound of one of its periods, so that an assertion
# reaches its synchronizer within a cycle. It has no hold check, since its release is
# synchronized inside.
foreach {reset clock} {rst_core_n clk_core rst_cfg_n clk_cfg rst_rx_n clk_rx rst_fab_n clk_fab} {
    set_input_delay {*}[at_mean_arrival $clock] 0.0 [get_ports $reset]
    set_max_delay [dict get $period $clock] -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}

# clk_rx reaches clk_core only through the CIR FIFO, whose pointers cross in Gray code into
# two-flop synchronizers. The data path is bound to one clk_core period so that a pointer's bits
# and the FIFO words behind it arrive within one capture cycle, and hold does not apply.
foreach {from to} {clk_rx clk_core clk_core clk_rx} {
    set_max_delay [dict get $period clk_core] -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# clk_fab clocks the two pass-through slices only and meets no other domain, so it has no
# exception (a clock group would match no path).
