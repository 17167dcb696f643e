# Worst hold slack from each input port of a group at the fast corner, one mode a session

source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
read_corner_views fast
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(REPORT_SPEF)]} {
    puts "FAIL no parasitics: $::env(REPORT_SPEF)"
    exit 1
}
read_spef -corner fast $::env(REPORT_SPEF)

set file [open $::env(REPORT_OUT) w]
set count 0
set names [lsort [lmap port [get_ports -filter "direction == input" $::env(REPORT_PORTS)] {get_full_name $port}]]
foreach port $names {
    set path [find_timing_paths -path_delay min -from [get_ports $port]]
    if {![llength $path]} continue
    puts $file [format "%s %s %.4f %s" $::env(REPORT_MODE) $port [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    incr count
}
close $file
if {!$count} {
    puts "FAIL no hold path from $::env(REPORT_PORTS)"
    exit 1
}
