# Picture of the global routing congestion of a DEF, run in OpenROAD with QT_QPA_PLATFORM=offscreen

source [file join [file dirname [info script]] settings.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DEF)

# same layers and kept-back shares as the flow's global routing
set_routing_layers -signal $route(signal_bottom)-$route(signal_top) -clock $route(clock_bottom)-$route(clock_top)
foreach {layer adjustment} $grt(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

# Cells stay visible under the map, and the grid, rails and taps are hidden.
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/Physical/Welltap Layers/met5 Layers/via4}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
lappend options -display_option [list "Heat Maps/Routing Congestion" true]
save_image -width $::env(FLOW_PNG_WIDTH) {*}$options $::env(FLOW_PNG)
