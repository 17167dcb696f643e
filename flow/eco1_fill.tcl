# Functional ECO 1: fill and final checks of the patched, routed layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
load_stage $corners(flow)
set_propagated_clock [all_clocks]
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1

filler_placement $fill(cells)
global_connect
final_checks

write_verilog $::env(FLOW_OUT).v
save_stage

extract_corners $corners(flow)
report_stage fill
