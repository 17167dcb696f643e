# Last stages of revision C on the filled, routed layout, on parasitics extracted as sign-off
# extracts them and routed incrementally, with clk_cfg balanced against clk_core in the first round. The power pass (FLOW_ECO power) mends setup, electrical limits and hold
# and recovers power at the slow corner; the hold pass (FLOW_ECO hold) repairs hold at the fast
# corner alone. With both corners in one session, clk_cfg took the slow corner's latency at the
# fast one too, and hold repair placed about 1,500 buffers that no corner of sign-off needs.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. report.tcl]
source [file join [file dirname [info script]] clock.tcl]
set ::clock_tree_built 1
set task $::env(FLOW_ECO)
set eco_corners [dict get $eco(corners) $task]
load_stage $eco_corners
set_propagated_clock [all_clocks]
dont_use_cells
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1

# parasitics extracted from the input as sign-off extracts them
set block [ord::get_db_block]
foreach corner $eco_corners {
    read_spef -corner $corner $::env(FLOW_SPEF)_$corner.spef
}

# The constraints take the port budgets' and clk_cfg's reference pins from the clock arrivals when
# they are read, so they are read again on the extracted wires. On the estimated arrivals of the
# stage's start, hold repair saw clk_cfg to clk_core misses that no corner of the final layout
# has, and placed about 1,000 buffers for them.
read_constraints
set_propagated_clock [all_clocks]

# what is left to fix: setup misses, hold below its margin, and slew, capacitance and fanout violators
proc eco_faults {task} {
    set faults {}
    if {[worst_slack -min] < $::eco(hold_margin)} {
        dict set faults hold [format "%.3f ns" [worst_slack -min]]
    }
    if {$task eq "hold"} {
        return $faults
    }
    if {[worst_slack -max] < $::eco(setup_floor)} {
        dict set faults setup [format "%.3f ns" [worst_slack -max]]
    }
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
    if {[regexp {VIOLATED} $text]} {
        dict set faults electrical violators
    }
    return $faults
}

proc hold_endpoints {} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        lappend pins [get_property $path endpoint]
    }
    return $pins
}

# Lowest and highest arrival at the registers of a clock at the slow corner
proc arrival_range {pins clock} {
    set low {}
    set high {}
    foreach pin $pins {
        set arrival [clock_pin_arrival $pin $clock slow]
        if {![llength $arrival]} continue
        set mid [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
        if {$low eq "" || $mid < $low} {
            set low $mid
        }
        if {$high eq "" || $mid > $high} {
            set high $mid
        }
    }
    list $low $high
}

# How far clk_cfg's registers must move for the midpoints of the two clocks' spreads to meet
proc pair_gap {core_pins cfg_pins} {
    lassign [arrival_range $core_pins clk_core] core_low core_high
    lassign [arrival_range $cfg_pins clk_cfg] cfg_low cfg_high
    expr {($core_low + $core_high - $cfg_low - $cfg_high) / 2.0}
}

# The trees come out of routing with clk_cfg early against clk_core. On the extracted wires, cells
# go in behind clk_cfg's trunk cell, beside it, so that their own wires add next to nothing, and
# the last one takes the size that leaves the smallest gap.
proc balance_pair {} {
    global cts
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core_pins [register_clock_pins clk_core]
    set cfg_pins [register_clock_pins clk_cfg]
    set trunk [$block findInst clk_cfg_trunk_0]
    set net [[$trunk findITerm X] getNet]
    set gap [pair_gap $core_pins $cfg_pins]
    utl::info FLW 170 [format "clk_cfg to shift by %+.3f ns at the slow corner" $gap]
    set index 0
    while {$gap > $cts(trim_tolerance) && $index < $cts(max_trim_cells)} {
        set inst_name clk_cfg_trim_$index
        buffer_loads $net [$db findMaster [lindex $cts(trim_cells) end]] $inst_name {*}[$trunk getLocation]
        set inst [$block findInst $inst_name]
        set best {}
        foreach master_name $cts(trim_cells) {
            $inst swapMaster [$db findMaster $master_name]
            set left [pair_gap $core_pins $cfg_pins]
            if {$best eq "" || abs($left) < abs([lindex $best 1])} {
                set best [list $master_name $left]
            }
        }
        # a cell that leaves a larger gap than before it comes out again
        if {abs([lindex $best 1]) >= abs($gap)} {
            unbuffer_loads $inst
            utl::info FLW 172 [format "no further cell: clk_cfg left to shift by %+.3f ns" $gap]
            break
        }
        $inst swapMaster [$db findMaster [lindex $best 0]]
        set gap [lindex $best 1]
        utl::info FLW 171 [format "%s %s: clk_cfg to shift by %+.3f ns" $inst_name [lindex $best 0] $gap]
        incr index
    }
}

# clk_core's clock pins of the SRAMs, whose branches end the latest
proc macro_clock_pins {clock} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin is_register_clock] && $clock in [get_name [get_property $pin clocks]]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc mid_arrival {pin clock} {
    set arrival [clock_pin_arrival $pin $clock slow]
    expr {[llength $arrival] ? ([lindex $arrival 0] + [lindex $arrival 1]) / 2.0 : ""}
}

# Leaves of clk_core whose registers are earlier than the latest sink by more than the aim take a
# cell in front of them, of the size that brings them nearest the aim from above. The SRAMs'
# clock pins end the latest branches, so this narrows the clock's spread without moving its end.
proc raise_early_leaves {} {
    global cts
    set block [ord::get_db_block]
    set db [ord::get_db]
    set high ""
    foreach pin [macro_clock_pins clk_core] {
        set mid [mid_arrival $pin clk_core]
        if {$mid ne "" && ($high eq "" || $mid > $high)} {
            set high $mid
        }
    }
    set leaves {}
    foreach pin [register_clock_pins clk_core] {
        set mid [mid_arrival $pin clk_core]
        if {$mid eq ""} continue
        if {$high eq "" || $mid > $high} {
            set high $mid
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [list $pin $mid]
    }
    set floor [expr {$high - $cts(core_skew_aim)}]
    utl::info FLW 173 [format "clk_core ends at %.3f ns at the slow corner; leaves below %.3f ns are raised" $high $floor]

    # A cell in front of one leaf speeds up its siblings on the same net, so the leaves are
    # measured again after each pass.
    set index 0
    for {set pass 0} {$pass < $cts(raise_passes)} {incr pass} {
        if {$pass} {
            set leaves {}
            foreach pin [register_clock_pins clk_core] {
                set mid [mid_arrival $pin clk_core]
                if {$mid eq ""} continue
                set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
                dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [list $pin $mid]
            }
        }
        set raised_count 0
        dict for {leaf sinks} $leaves {
            set low [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
            if {$low >= $floor} continue
            set leaf_inst [$block findInst $leaf]
            if {$leaf_inst eq "NULL" || ![string match $cts(buffer_pattern) [[$leaf_inst getMaster] getName]]} continue
            set input [$leaf_inst findITerm A]
            set name clk_core_raise_$index
            set inst [odb::dbInst_create $block [$db findMaster [lindex $cts(trim_cells) 0]] $name]
            $inst setLocation {*}[$leaf_inst getLocation]
            $inst setPlacementStatus PLACED
            set out [odb::dbNet_create $block ${name}_out]
            $out setSigType CLOCK
            set parent [$input getNet]
            $input disconnect
            $input connect $out
            [$inst findITerm A] connect $parent
            [$inst findITerm X] connect $out
            set best {}
            foreach master_name $cts(trim_cells) {
                $inst swapMaster [$db findMaster $master_name]
                set raised [tcl::mathfunc::min {*}[lmap sink $sinks {mid_arrival [lindex $sink 0] clk_core}]]
                set over [expr {$raised >= $floor ? $raised - $floor : 1000.0 + $floor - $raised}]
                if {$best eq "" || $over < [lindex $best 1]} {
                    set best [list $master_name $over $raised]
                }
            }
            $inst swapMaster [$db findMaster [lindex $best 0]]
            utl::info FLW 174 [format "%s %s ahead of %s: its registers from %.3f to %.3f ns" $name [lindex $best 0] \
                $leaf $low [lindex $best 2]]
            incr index
            incr raised_count
        }
        if {!$raised_count} break
    }
}

# The power pass always recovers power in its first round, sizing down where setup keeps its margin.
set faults [eco_faults $task]
if {$task eq "power"} {
    dict set faults power "recovery"
}
set round 0
set delay_cells 0
while {[llength $faults] && $round < $eco(max_rounds)} {
    incr round
    utl::info FLW 161 "round $round: [join [lmap {kind value} $faults {string cat $kind " " $value}] {, }]"
    remove_fillers
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # The clock edits come first, so that every repair sees the clocks as they will stay.
    global_route -start_incremental
    if {$task eq "power" && $round == 1} {
        raise_early_leaves
        balance_pair
    }

    # each repair only for what fails, so that cells that meet their limits stay untouched
    if {[dict exists $faults electrical]} {
        repair_design
    }
    if {[dict exists $faults setup]} {
        repair_timing -setup -setup_margin $eco(setup_margin)
    }
    if {[dict exists $faults hold]} {
        set options [expr {[info exists ::hold_repair_options] ? $::hold_repair_options : {}}]
        repair_timing -hold -hold_margin $eco(hold_margin) {*}$options
    }
    if {[dict exists $faults power]} {
        repair_timing -recover_power $eco(recover_power) -setup_margin $eco(setup_margin)
    }

    # endpoints that hold repair left get a delay cell each, in front of the pin
    set stragglers {}
    if {[dict exists $faults hold]} {
        set stragglers [hold_endpoints]
    }
    foreach pin $stragglers {
        insert_buffer -buffer_cell $eco(delay_cell) -load_pins [list [get_full_name $pin]] \
            -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
        incr delay_cells
    }
    if {[llength $stragglers]} {
        utl::info FLW 162 "[llength $stragglers] hold endpoints took a delay cell"
    }

    # Only new and resized cells move: the others are locked through legalization.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_connect

    # the wires of every net on a changed cell are routed again
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 163 "[llength $changed] cells changed, [dict size $nets] nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $route(signal_bottom) -top_routing_layer $route(signal_top) \
        -or_seed $drt(or_seed) -verbose 1
    repair_antennas $grt(diode_cell) -ratio_margin $grt(antenna_margin)
    global_connect
    detailed_route -bottom_routing_layer $route(signal_bottom) -top_routing_layer $route(signal_top) \
        -or_seed $drt(or_seed) -verbose 1

    filler_placement $fill(cells)
    global_connect
    extract_corners $eco_corners
    set faults [eco_faults $task]
}
if {[llength $faults]} {
    utl::warn FLW 164 "left after $round rounds: [join [lmap {kind value} $faults {string cat $kind " " $value}] {, }]"
}

final_checks
write_verilog $::env(FLOW_OUT).v
save_stage

extract_corners $eco_corners
report_stage [file tail $::env(FLOW_OUT)]
