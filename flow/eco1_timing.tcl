# Worst setup and hold of a routed layout in one mode, at the slow and fast corners, on extracted wires

source [file join [file dirname [info script]] common.tcl]

set report_corners {slow fast}
set ::clock_tree_built 1
read_corner_views $report_corners
read_db $::env(REPORT_DB)
foreach corner $report_corners {
    read_spef -corner $corner $::env(REPORT_SPEF_STEM)_$corner.spef
}

# each mode with its own ties, not the flow's merged constraints
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set lines {}
foreach corner $report_corners {
    set counts {}
    foreach delay {max min} {
        set failing [llength [find_timing_paths -path_delay $delay -scene $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]]
        lappend counts [format "%8.3f %9.3f %6d" [worst_slack -$delay -scene $corner] \
            [total_negative_slack -$delay -scene $corner] $failing]
    }
    lappend lines [format "%-20s %-6s %-6s %s   %s" $::env(REPORT_NAME) $::env(REPORT_MODE) $corner {*}$counts]
}
set file [open $::env(REPORT_OUT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
