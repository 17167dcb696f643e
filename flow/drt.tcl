# Detailed routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
load_stage $corners(flow)
set_propagated_clock [all_clocks]
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set_thread_count $drt(threads)

set reports $::env(FLOW_DIR)/reports/route
file mkdir $reports
detailed_route -bottom_routing_layer $route(signal_bottom) -top_routing_layer $route(signal_top) \
    -or_seed $drt(or_seed) -verbose 1

# Detailed routes run longer than the global routes that antenna repair saw, so nets within the
# margin of their limit are repaired again on the routed wires and routed once more.
repair_antennas $grt(diode_cell) -ratio_margin $grt(antenna_margin)
global_connect
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $route(signal_bottom) \
    -top_routing_layer $route(signal_top) -or_seed $drt(or_seed) -verbose 1
set file [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$markers} {
    utl::error FLW 120 "$markers router violations are left, listed in $reports/drc.rpt"
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas} {
    utl::error FLW 121 "$antennas antenna violations are left"
}

# The database is written before extraction, which drops the router's patches.
save_stage

extract_corners $corners(flow)
report_stage route
