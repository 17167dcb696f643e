# Functional ECO 1: timing and electrical repair, routed incrementally around the clock wiring

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
source [file join [file dirname [info script]] eco1_hold.tcl]
set ::clock_tree_built 1
load_stage $corners(flow)
set_propagated_clock [all_clocks]
dont_use_cells
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set_thread_count $drt(threads)

# parasitics extracted from the input as sign-off extracts them
set block [ord::get_db_block]
foreach corner $corners(flow) {
    read_spef -corner $corner $::env(FLOW_SPEF)_$corner.spef
}

proc eco_faults {} {
    set faults {}
    if {[worst_slack -max] < 0} {
        dict set faults setup [format "%.3f ns" [worst_slack -max]]
    }
    if {[worst_slack -min] < $::eco1(hold_margin)} {
        dict set faults hold [format "%.3f ns" [worst_slack -min]]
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

proc describe {faults} {
    join [lmap {kind value} $faults {string cat $kind " " $value}] {, }
}

# Repair leaves the routed clock nets and every cell on them as they are, so that their wires
# stay: a resized flop or clock buffer has its pins elsewhere, and its nets would be routed anew.
set clock_nets [wired_clock_nets]
set kept_cells {}
foreach net $clock_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        dict set kept_cells [[$iterm getInst] getName] [$iterm getInst]
    }
}
foreach inst [dict values $kept_cells] {
    $inst setDoNotTouch 1
}
utl::info FLW 257 "[llength $clock_nets] clock nets and [dict size $kept_cells] cells on them kept out of repair"

set faults [eco_faults]
if {![llength $faults]} {
    utl::info FLW 250 "nothing to fix: setup, hold with its margin and electrical limits are met"
}
set reports $::env(FLOW_DIR)/reports/repair
file mkdir $reports
set round 0
set delay_cells 0
while {[llength $faults] && $round < $eco1(max_rounds)} {
    incr round
    utl::info FLW 251 "round $round: [describe $faults]"
    remove_fillers
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # each repair only for what fails, so that cells that meet their limits stay untouched
    global_route -start_incremental
    if {[dict exists $faults electrical]} {
        repair_design
    }
    if {[dict exists $faults setup]} {
        repair_timing -setup
    }
    if {[dict exists $faults hold]} {
        repair_timing -hold -hold_margin $eco1(hold_margin)
    }

    # endpoints that hold repair left get a delay cell each, in front of the pin
    set stragglers [hold_endpoints]
    foreach pin $stragglers {
        insert_buffer -buffer_cell $eco1(delay_cell) -load_pins [list [get_full_name $pin]] \
            -buffer_name eco1_hold_$delay_cells -net_name eco1_hold_net_$delay_cells
        incr delay_cells
    }
    if {[llength $stragglers]} {
        utl::info FLW 252 "[llength $stragglers] hold endpoints took a delay cell"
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
    set cleared [clear_clock_wires $changed]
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
    utl::info FLW 253 "[llength $changed] cells changed, [llength $cleared] of them moved off the clock wiring, [dict size $nets] nets routed again"
    global_route -end_incremental
    set held [hold_clock_wires [clock_nets_in_the_way]]
    detailed_route -bottom_routing_layer $route(signal_bottom) -top_routing_layer $route(signal_top) \
        -or_seed $drt(or_seed) -verbose 1
    repair_antennas $grt(diode_cell) -ratio_margin $grt(antenna_margin)
    global_connect
    detailed_route -bottom_routing_layer $route(signal_bottom) -top_routing_layer $route(signal_top) \
        -or_seed $drt(or_seed) -verbose 1
    release_clock_wires $held
    detailed_route -check_only -output_drc $reports/drc.rpt -bottom_routing_layer $route(signal_bottom) \
        -top_routing_layer $route(signal_top)
    set file [open $reports/drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file

    # Where the late nets' met1 and met2 guard leaves too few tracks, the router mends the
    # violations once more without it.
    if {$markers} {
        utl::warn FLW 256 "round $round: $markers router violations beside the late guard, routed again without it"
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
    if {$markers} {
        utl::error FLW 255 "round $round: $markers router violations are left, listed in $reports/drc.rpt"
    }

    filler_placement $fill(cells)
    global_connect
    extract_corners $corners(flow)
    set faults [eco_faults]
}
if {[llength $faults]} {
    utl::warn FLW 254 "left after $round rounds: [describe $faults]"
}

foreach net $clock_nets {
    $net setDoNotTouch 0
    set mark [odb::dbIntProperty_find $net eco1_clear]
    if {$mark ne "NULL"} {
        odb::dbProperty_destroy $mark
    }
}
foreach inst [dict values $kept_cells] {
    $inst setDoNotTouch 0
}

final_checks
write_verilog $::env(FLOW_OUT).v
save_stage

extract_corners $corners(flow)
report_stage final
