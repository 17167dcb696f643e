# Last stage on the filled, routed layout: power recovery, hold repair and the last timing and
# electrical fixes on parasitics extracted as sign-off extracts them, routed incrementally

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. report.tcl]
set ::clock_tree_built 1
load_stage $corners(flow)
set_propagated_clock [all_clocks]
dont_use_cells
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1

# parasitics extracted from the input as sign-off extracts them
set block [ord::get_db_block]
foreach corner $corners(flow) {
    read_spef -corner $corner $::env(FLOW_SPEF)_$corner.spef
}

# what is left to fix: setup misses, hold below its margin, and slew, capacitance and fanout violators
proc eco_faults {} {
    set faults {}
    if {[worst_slack -max] < $::eco(setup_floor)} {
        dict set faults setup [format "%.3f ns" [worst_slack -max]]
    }
    if {[worst_slack -min] < $::eco(hold_margin)} {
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

# The first round always recovers power, sizing down where setup keeps its margin, and then
# repairs hold, which no stage before this one has done.
set faults [eco_faults]
dict set faults power "recovery"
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

    # each repair only for what fails, so that cells that meet their limits stay untouched
    global_route -start_incremental
    if {[dict exists $faults electrical]} {
        repair_design
    }
    if {[dict exists $faults setup]} {
        repair_timing -setup -setup_margin $eco(setup_margin)
    }
    if {[dict exists $faults power]} {
        repair_timing -recover_power $eco(recover_power) -setup_margin $eco(setup_margin)
    }
    if {[dict exists $faults hold] || [dict exists $faults power]} {
        repair_timing -hold -hold_margin $eco(hold_margin)
    }

    # endpoints that hold repair left get a delay cell each, in front of the pin
    set stragglers [hold_endpoints]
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
    extract_corners $corners(flow)
    set faults [eco_faults]
}
if {[llength $faults]} {
    utl::warn FLW 164 "left after $round rounds: [join [lmap {kind value} $faults {string cat $kind " " $value}] {, }]"
}

final_checks
write_verilog $::env(FLOW_OUT).v
save_stage

extract_corners $corners(flow)
report_stage final
