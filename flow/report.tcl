# Timing and size of a stage, to build/flow/reports/STAGE

# worst slack of one path group, and the total and count of its failing endpoints
proc group_slack {group delay} {
    set worst ""
    set total 0.0
    set count 0
    foreach limit {{} {-slack_max 0}} {
        with_output_to_variable text [list report_checks -path_delay $delay -path_group $group -format end \
            -group_path_count [expr {[llength $limit] ? 1000000 : 1}] {*}$limit -digits 4]
        foreach line [split $text "\n"] {
            if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
            if {![llength $limit]} {
                set worst $slack
            } else {
                set total [expr {$total + $slack}]
                incr count
            }
        }
    }
    if {$worst eq ""} {
        return [list none 0.0 0]
    }
    list [format %.3f $worst] $total $count
}

proc report_stage {stage} {
    set dir $::env(FLOW_DIR)/reports/$stage
    file mkdir $dir
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    set summary [open $dir/summary.txt w]
    puts $summary "stage $stage"
    puts $summary "cells $cells"
    puts $summary [format "cell_area_um2 %.0f" $area]
    puts $summary [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
    puts $summary [format "setup_worst_ns %.3f" [worst_slack -max]]
    puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
    puts $summary [format "hold_worst_ns %.3f" [worst_slack -min]]
    puts $summary [format "hold_tns_ns %.3f" [total_negative_slack -min]]
    # path groups: one for each capturing clock, the bounded crossings and the resets
    foreach group {clk_core clk_cfg clk_rx clk_fab {path delay} asynchronous} {
        set label [string map {" " _} $group]
        lassign [group_slack $group max] worst total count
        puts $summary [format "setup_%s worst %s tns %.3f failing %d" $label $worst $total $count]
        lassign [group_slack $group min] worst total count
        puts $summary [format "hold_%s worst %s tns %.3f failing %d" $label $worst $total $count]
    }
    close $summary

    with_output_to_variable text [list report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 3]
    set paths [open $dir/setup_paths.txt w]
    puts $paths $text
    close $paths
    with_output_to_variable text [list report_checks -path_delay min -group_path_count 5 -digits 3]
    set paths [open $dir/hold_paths.txt w]
    puts $paths $text
    close $paths
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
    set checks [open $dir/electrical.txt w]
    puts $checks $text
    close $checks

    set file [open $dir/summary.txt]
    puts [read $file]
    close $file
}
