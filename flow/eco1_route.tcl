# Functional ECO 1: detailed routing of the patched layout around the released clock wiring, then
# antenna repair until it holds

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
source [file join [file dirname [info script]] eco1_hold.tcl]
set ::clock_tree_built 1
load_stage $corners(flow)
set_propagated_clock [all_clocks]
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set_thread_count $drt(threads)

set held [hold_clock_wires [clock_nets_in_the_way]]

set reports $::env(FLOW_DIR)/reports/route
file mkdir $reports
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $route(signal_bottom) \
    -top_routing_layer $route(signal_top) -or_seed $drt(or_seed) -verbose 1

# Rerouted long nets can break the antenna rule again, so repair and routing repeat until repair
# adds no diode.
proc diode_count {} {
    llength [instances_of $::grt(diode_cell)]
}
for {set round 1} {$round <= $eco1(antenna_rounds)} {incr round} {
    set before [diode_count]
    repair_antennas $grt(diode_cell) -ratio_margin $grt(antenna_margin)
    set added [expr {[diode_count] - $before}]
    utl::info FLW 240 "antenna round $round: $added diodes"
    if {!$added} break
    global_connect
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $route(signal_bottom) \
        -top_routing_layer $route(signal_top) -or_seed $drt(or_seed) -verbose 1
}
release_clock_wires $held

# the violations of the whole layout, the clock wiring back in place
detailed_route -check_only -output_drc $reports/drc.rpt -bottom_routing_layer $route(signal_bottom) \
    -top_routing_layer $route(signal_top)
set file [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file

# Where the late nets' met1 and met2 guard leaves too few tracks, the router mends the violations
# once more without it.
if {$markers} {
    utl::warn FLW 245 "$markers router violations beside the late guard, routed again without it"
    set late_layers $eco1_hold(late_guard_layers)
    set eco1_hold(late_guard_layers) {}
    set held [hold_clock_wires [clock_nets_in_the_way]]
    detailed_route -bottom_routing_layer $route(signal_bottom) -top_routing_layer $route(signal_top) \
        -or_seed $drt(or_seed) -verbose 1
    release_clock_wires $held
    set eco1_hold(late_guard_layers) $late_layers
    detailed_route -check_only -output_drc $reports/drc.rpt -bottom_routing_layer $route(signal_bottom) \
        -top_routing_layer $route(signal_top)
    set file [open $reports/drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
utl::info FLW 241 "$markers router violations"
if {$markers} {
    utl::error FLW 242 "$markers router violations are left, listed in $reports/drc.rpt"
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
utl::info FLW 243 "$antennas antenna violations"
if {$antennas} {
    utl::error FLW 244 "$antennas antenna violations are left"
}

save_stage
