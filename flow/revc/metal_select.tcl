# Worst hold endpoints of revision C at the fast corner in one mode, on its extracted wires

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] metal_settings.tcl]

set ::clock_tree_built 1
read_corner_views fast
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(ECO_SPEF)]} {
    utl::error FLW 310 "no parasitics: $::env(ECO_SPEF)"
}
read_spef -corner fast $::env(ECO_SPEF)

set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count $metal(endpoints) \
    -endpoint_path_count 1]
set rows {}
foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
}
if {![llength $rows]} {
    utl::error FLW 311 "no hold paths in mode $::env(ECO_MODE)"
}

set file [open $::env(ECO_OUT) w]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$metal(endpoints) - 1}]] {
    lassign $row slack endpoint startpoint
    puts $file [format "%s %.4f %s %s" $::env(ECO_MODE) $slack $endpoint $startpoint]
}

# after the change: the endpoints that took a spare, by name
if {[info exists ::env(ECO_CHANGED)]} {
    set changes [open $::env(ECO_CHANGED)]
    foreach line [split [string trim [read $changes]] "\n"] {
        set endpoint [lindex $line 1]
        set path [find_timing_paths -path_delay min -to [get_pins $endpoint]]
        if {![llength $path]} {
            utl::error FLW 312 "no hold path to $endpoint"
        }
        puts $file [format "%s %.4f %s changed" $::env(ECO_MODE) [get_property $path slack] $endpoint]
    }
    close $changes
}
close $file
