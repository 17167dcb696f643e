# A final layout timed against another clock's functional constraints at one corner, on its
# extracted parasitics, as sign-off times it (test ports held off by case analysis). Writes the
# worst slack, total negative slack and failing endpoints, and the worst path of every endpoint
# within REPORT_NEAR_NS (1.0 ns unless set) of failing.
#   REPORT_DB       final database
#   REPORT_SDC      functional constraints to time against
#   REPORT_SPEF     extracted parasitics at the corner
#   REPORT_CORNER   slow, typical or fast
#   REPORT_DIR      folder for summary.txt and paths.txt

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(REPORT_CORNER)
set dir $::env(REPORT_DIR)
file mkdir $dir
set ::clock_tree_built 1
read_corner_views [list $corner]
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(REPORT_SPEF)]} {
    puts "FAIL no parasitics: $::env(REPORT_SPEF)"
    exit 1
}
read_spef -corner $corner $::env(REPORT_SPEF)

set summary [open $dir/summary.txt w]
puts $summary "database $::env(REPORT_DB)"
puts $summary "constraints $::env(REPORT_SDC)"
puts $summary "parasitics $::env(REPORT_SPEF)"
puts $summary "corner $corner"
puts $summary [format "setup_worst_ns %.3f" [worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_worst_ns %.3f" [worst_slack -min]]
set failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]]
puts $summary "setup_failing_endpoints $failing"
close $summary

set near [expr {[info exists ::env(REPORT_NEAR_NS)] ? $::env(REPORT_NEAR_NS) : 1.0}]
with_output_to_variable text [list report_checks -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $near -fields {input_pins fanout} -digits 3]
set paths [open $dir/paths.txt w]
puts $paths $text
close $paths
# classes that may lie beyond that margin: the crossings between clk_core and clk_cfg, and SRAM reads
with_output_to_variable text {
    foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
        report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] -group_path_count 3 \
            -endpoint_path_count 1 -fields {input_pins fanout} -digits 3
    }
    report_checks -path_delay max -from [get_cells -hierarchical *u_macro] -group_path_count 3 \
        -endpoint_path_count 1 -fields {input_pins fanout} -digits 3
}
set paths [open $dir/classes.txt w]
puts $paths $text
close $paths

puts "setup worst [format %.3f [worst_slack -max]] ns, $failing failing endpoints"
