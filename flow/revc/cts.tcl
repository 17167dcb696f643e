# Clock trees of revision C, then timing repair on the built trees

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. report.tcl]
source [file join [file dirname [info script]] clock.tcl]
load_stage $corners(flow)
dont_use_cells
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# trunks
set trunk_master [$db findMaster $cts(trunk_cell)]
foreach clock $cts(trunk_clocks) {
    set bterm [$block findBTerm $clock]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$trunk_master getWidth] / 2}]
    set first [expr {[[$block getCoreArea] yMax] - round($cts(trunk_inset) * $dbu) - [$trunk_master getHeight]}]
    set stops [lmap share $cts(trunk_stops) {expr {round($first + $share * ($centre_y - $first))}}]
    set net [$bterm getNet]
    set index 0
    foreach y $stops {
        lappend trunk_nets $net
        set net [buffer_loads $net $trunk_master ${clock}_trunk_$index $x $y]
        lappend trunk_cells [$block findInst ${clock}_trunk_$index]
        incr index
    }
    set tap($clock) $net
    utl::info FLW 100 "$clock trunk: [llength $stops] cells below the pin"
}
global_connect
detailed_placement

# The tree builder starts at the taps and must neither move the trunk nor buffer it again.
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
foreach net $trunk_nets {
    set_dont_touch [get_nets [$net getName]]
}

# The RTL's clock gates keep their 4x drive while the tree is built. The tree builder sized a third
# of them down to balance the branches, which put a weak cell into the deepest paths of the tree.
foreach inst [$block getInsts] {
    if {[string match $cts(gate_pattern) [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# Slew at the register clock pins alone: sign-off holds 150 ps at the typical corner, and the slow
# corner's slew is about 1.25 times that. The tool's option for it comes from the tool hook.
set sink_slew {}
if {[info exists ::cts_sink_slew_option]} {
    set sink_slew [list $::cts_sink_slew_option $cts(max_sink_slew)]
}

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts(root_cell) -buf_list $cts(cells) -max_skew $cts(max_skew) -apply_ndr $cts(ndr) \
    -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
    -sink_clustering_buffer $cts(leaf_cells) {*}$sink_slew
set_propagated_clock [all_clocks]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![string match $spare(prefix)* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
estimate_parasitics -placement
report_cts

# The clk_cfg registers sit at the north and their tree is shallower than clk_core's, so clk_cfg
# arrives early. Its trunk is lengthened by whole cells until the two agree.
set core_pins [register_clock_pins clk_core]
set cfg_pins [register_clock_pins clk_cfg]
set delay_master [$db findMaster $cts(delay_cell)]
set index 0
while 1 {
    set gap [expr {[mean_latency $core_pins clk_core slow] - [mean_latency $cfg_pins clk_cfg slow]}]
    utl::info FLW 101 [format "clk_cfg mean arrival %+.3f ns from clk_core's at the slow corner" [expr {-$gap}]]
    if {$gap <= $cts(pair_tolerance) || $index >= $cts(max_delay_cells)} break
    set driver [lindex [lmap iterm [$tap(clk_cfg) getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set location [[$driver getInst] getLocation]
    set tap(clk_cfg) [buffer_loads $tap(clk_cfg) $delay_master clk_cfg_delay_$index {*}$location]
    incr index
    detailed_placement
    estimate_parasitics -placement
}
global_connect

report_stage cts_tree

# Port budgets count from the mean arrival of the built trees, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold waits for the routed and extracted wires of the last stage.
repair_timing -setup
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts

# Power by group with every clock running, for weighing trees against each other; gated branches
# count in full here, as do data nets at the timer's default activity.
with_output_to_variable text [list report_power -corner slow]
set file [open $::env(FLOW_DIR)/reports/cts/power.txt w]
puts $file $text
close $file
puts $text

write_verilog $::env(FLOW_OUT).v
save_stage
