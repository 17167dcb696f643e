# Timing and size of a stage, to build/flow/reports/STAGE

# worst and total negative slack of one path group, from its failing endpoints
proc group_slack {group delay} {
    with_output_to_variable text [list report_checks -path_delay $delay -path_group $group -format end \
        -group_path_count 1000000 -slack_max 0 -digits 4]
    set worst 0.0
    set total 0.0
    set count 0
    foreach line [split $text "\n"] {
        if {[llength $line] >= 4 && [string is double -strict [lindex $line end]]} {
            set slack [lindex $line end]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
            incr count
        }
    }
    list $worst $total $count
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
    puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack_cmd max]]
    puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack_cmd max]]
    puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack_cmd min]]
    puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack_cmd min]]
    foreach clock {clk_core clk_cfg clk_rx clk_fab} {
        lassign [group_slack $clock max] worst total count
        puts $summary [format "setup_%s wns %.3f tns %.3f failing %d" $clock $worst $total $count]
        lassign [group_slack $clock min] worst total count
        puts $summary [format "hold_%s wns %.3f tns %.3f failing %d" $clock $worst $total $count]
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
