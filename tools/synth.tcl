# Synthesis of beas_rre, with files and folders from the Makefile

set top $::env(SYNTH_TOP)
set report_dir $::env(SYNTH_REPORT_DIR)
set stages_dir $::env(SYNTH_STAGES_DIR)
file mkdir $report_dir

set_thread_count $::env(THREADS)

# libraries: slow corner first, since the first Liberty sets the units
read_liberty $::env(SYNTH_CELL_LIB)
read_liberty $::env(SYNTH_MACRO_LIB)
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
read_lef $::env(SYNTH_MACRO_LEF)

# cells that the kit bars from layout
set barred [split [string trim [read [open $::env(SYNTH_DONT_USE_FILE)]]] "\n"]
# Enable flops would become sedfxtp at the scan swap, which costs twice the setup time of a
# mux before sdfxtp at the slow corner.
lappend barred sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
set_dont_use $barred

# Registers keep their names and values, so that sign-off's register checks and the equivalence
# proof can pair them with the RTL, and no register stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_cfg_n rst_rx_n rst_fab_n}

# a second build keeps every module, only to count cells by unit
if {[info exists ::env(SYNTH_KEEP_MODULES)]} {
    set_keep_hierarchy -all
}

read_rtl -top $top {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis sees plain flops and an estimate of the layout. The late derate is 5% over the
# layout's, and the scan flops that replace the flops cost about 0.3 ns more setup at the slow
# corner, so both are taken off every path here.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_clock_uncertainty -setup 0.700 [get_clocks clk_core]
set_clock_uncertainty -setup 1.100 [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.781 [get_clocks clk_rx]
set_clock_uncertainty -setup 0.900 [get_clocks clk_fab]

synthesize -stages $stages_dir

write_netlist $::env(SYNTH_NETLIST)
write_reference -findings $::env(SYNTH_REFERENCE).findings $::env(SYNTH_REFERENCE)
write_register_record -flat $report_dir/registers.tsv
report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cell_usage.txt
report_design_area > $report_dir/area.txt
report_checks -path_count 20 > $report_dir/paths.txt
report_estimate > $report_dir/estimate.txt
