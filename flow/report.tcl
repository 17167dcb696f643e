# Timing and size of a stage, to build/flow/reports/STAGE

# by path group: the worst slack, and the total and count of the failing endpoints
proc group_slacks {delay} {
    set found {}
    foreach {count limit} {1 {} 1000000 {-slack_max 0}} {
        with_output_to_variable text [list report_checks -path_delay $delay -format end \
            -group_path_count $count {*}$limit -digits 4]
        set group ""
        foreach line [split $text "\n"] {
            if {[regexp {group (.+)$} $line -> group]} continue
            if {$group eq "" || ![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
            if {![llength $limit]} {
                dict set found $group [list [format %.3f $slack] 0.0 0]
            } else {
                lassign [dict get $found $group] worst total failing
                dict set found $group [list $worst [expr {$total + $slack}] [incr failing]]
            }
        }
    }
    return $found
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
    foreach {check delay} {setup max hold min} {
        dict for {group slacks} [group_slacks $delay] {
            lassign $slacks worst total count
            puts $summary [format "%s_%s worst %s tns %.3f failing %d" $check [string map {" " _} $group] \
                $worst $total $count]
        }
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
    # the worst endpoints, one path each, from start to end
    set table [open $dir/worst_paths.tsv w]
    puts $table "slack_ns\tstart\tend"
    set found {}
    foreach path [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
        lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    foreach entry [lrange [lsort -real -index 0 $found] 0 59] {
        lassign $entry slack start end
        puts $table [format "%.3f\t%s\t%s" $slack $start $end]
    }
    close $table

    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
    set checks [open $dir/electrical.txt w]
    puts $checks $text
    close $checks

    set file [open $dir/summary.txt]
    puts [read $file]
    close $file
}
