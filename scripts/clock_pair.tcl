# Window for clk_cfg's edge at its pin against clk_core's, from the slack of the paths between them

source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
set corner $::env(REPORT_CORNER)
read_corner_views [list $corner]
read_db $::env(REPORT_DB)
read_constraints
set_propagated_clock [all_clocks]

# A source latency on clk_cfg shifts its edge at the pin, for the check's bad input.
if {[info exists ::env(REPORT_CFG_SHIFT)]} {
    set_clock_latency -source $::env(REPORT_CFG_SHIFT) [get_clocks clk_cfg]
}

set lines {}
set failures {}
set spef $::env(REPORT_SPEF_STEM)_$corner.spef
if {![file exists $spef]} {
    lappend failures "no parasitics: $spef"
} else {
    read_spef -corner $corner $spef
    foreach {from to type} {clk_cfg clk_core min clk_cfg clk_core max clk_core clk_cfg min clk_core clk_cfg max} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $type]
        if {![llength $paths]} {
            lappend failures "no $type path from $from to $to"
            continue
        }
        set slack($from,$type) [get_property [lindex $paths 0] slack]
        lappend lines [format "%-8s %-8s to %-8s %s %+.3f ns" $corner $from $to \
            [expr {$type eq "min" ? "hold " : "setup"}] $slack($from,$type)]
    }
}

# A late clk_cfg edge eats hold from clk_core to clk_cfg and setup from clk_cfg to clk_core.
if {![llength $failures]} {
    set late [expr {min($slack(clk_core,min), $slack(clk_cfg,max))}]
    set early [expr {min($slack(clk_cfg,min), $slack(clk_core,max))}]
    lappend lines [format "%-8s clk_cfg may reach its pin %.3f ns early to %.3f ns late against clk_core" \
        $corner $early $late]
    if {$late < 0 || $early < 0} {
        lappend failures [format "%s: no window left (early %.3f, late %.3f)" $corner $early $late]
    }
}
foreach failure $failures {
    lappend lines "FAIL $failure"
}
set file [open $::env(REPORT_OUT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $failures]} {
    exit 1
}
