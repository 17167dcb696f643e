# Global routing of the placed design for its congestion, saved nowhere

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $::env(FLOW_IN)
set_layers
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set report $::env(FLOW_DIR)/reports/place/congestion.rpt
file mkdir [file dirname $report]
global_route -allow_congestion -congestion_report_file $report -verbose
