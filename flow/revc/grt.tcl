# Global routing of revision C, antenna repair and timing repair on the global routes

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. report.tcl]
set ::clock_tree_built 1
load_stage $corners(flow)
dont_use_cells
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set_propagated_clock [all_clocks]

# decap where the grid drops most
analyze_power_grid -net $pdn(power_net)
insert_decap -target_cap $grt(decap_total) -cells $grt(decap_cells) -net $pdn(power_net)
global_connect

# The placer keeps back grt(adjustments); the router keeps back grt(route_adjustments).
foreach {layer adjustment} $grt(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(FLOW_DIR)/reports/grt
file mkdir $reports
# the router writes no report when nothing overflows, so an old one must not stand
file delete -force $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage grt_unrepaired

global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_connect
global_route -end_incremental

# The repaired netlist is routed once more from scratch, so that the congestion report shows the
# last route as well as the first.
file delete -force $reports/congestion_last.rpt
global_route -congestion_report_file $reports/congestion_last.rpt -verbose

# the SRAM inputs carry gate area in the run-time LEF, so nets into them are repaired too
repair_antennas $grt(diode_cell) -iterations 5 -ratio_margin $grt(antenna_margin)
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

estimate_parasitics -global_routing
report_stage grt
save_stage
