# Clock skew and insertion delay at the ss, tt and ff corners, on estimated or extracted wires

source [file join [file dirname [info script]] .. flow common.tcl]

set skew_limit 0.6
set insertion_limit 3.5
if {[info exists ::env(REPORT_INSERTION_LIMIT)]} {
    set insertion_limit $::env(REPORT_INSERTION_LIMIT)
}
set report_corners {slow typical fast}
set clocks {clk_core clk_cfg clk_rx clk_fab}

set ::clock_tree_built 1
read_corner_views $report_corners
read_db $::env(REPORT_DB)
read_constraints
set_propagated_clock [all_clocks]

set failures {}
set lines {}
proc fail {what} {
    global failures
    lappend failures $what
}

# extracted parasitics of each corner where a SPEF stem is given, else estimates from the placement
if {[info exists ::env(REPORT_SPEF_STEM)]} {
    foreach corner $report_corners {
        set spef $::env(REPORT_SPEF_STEM)_$corner.spef
        if {[file exists $spef]} {
            read_spef -corner $corner $spef
        } else {
            fail "no parasitics for $corner: $spef"
        }
    }
} else {
    set_corner_parasitics $report_corners
    estimate_parasitics -placement
}

# the tree's sinks: register clock pins, and the clock pins of the macros that the clock reaches
proc clock_sinks {clock} {
    set registers [register_clock_pins $clock]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin is_register_clock] && $clock in [get_name [get_property $pin clocks]]} {
                lappend macros $pin
            }
        }
    }
    list $registers $macros
}

foreach clock $clocks {
    set sinks($clock) [clock_sinks $clock]
    if {![llength [lindex $sinks($clock) 0]]} {
        fail "$clock has no register sinks"
    }
}

# Each sink's latency is taken midway between its early and late arrival, which takes the 5% derates
# out again. The latest sink gives the insertion delay.
lappend lines [format "%-8s %-9s %6s %7s %7s %7s %7s" clock corner sinks min max mean skew]
foreach corner $report_corners {
    foreach clock $clocks {
        set mids {}
        set missing 0
        set macro_mids {}
        foreach group {0 1} {
            foreach pin [lindex $sinks($clock) $group] {
                set arrival [clock_pin_arrival $pin $clock $corner]
                if {![llength $arrival]} {
                    incr missing
                    continue
                }
                lassign $arrival early late
                set mid [expr {($early + $late) / 2.0}]
                lappend mids $mid
                if {$group} {
                    lappend macro_mids $mid
                }
            }
        }
        if {$missing || ![llength $mids]} {
            fail "$clock at $corner: $missing sinks without a propagated arrival"
            continue
        }
        set low [tcl::mathfunc::min {*}$mids]
        set high [tcl::mathfunc::max {*}$mids]
        set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
        set spread($clock,$corner) [list $low $high $mean]
        lappend lines [format "%-8s %-9s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner [llength $mids] \
            $low $high $mean [expr {$high - $low}]]
        if {$high > $insertion_limit} {
            fail [format "%s at %s: insertion delay %.3f ns over %.1f" $clock $corner $high $insertion_limit]
        }
        if {$clock eq "clk_core" && $high - $low > $skew_limit} {
            fail [format "clk_core at %s: skew %.3f ns over %.1f" $corner [expr {$high - $low}] $skew_limit]
        }
        if {[llength $macro_mids]} {
            set macro_mean [expr {[tcl::mathop::+ {*}$macro_mids] / [llength $macro_mids]}]
            lappend lines [format "%-8s %-9s %6d macro clock pins, mean %.3f ns, %+.3f ns from the clock's mean" \
                $clock $corner [llength $macro_mids] $macro_mean [expr {$macro_mean - $mean}]]
        }
    }
}

# clk_core and clk_cfg are one synchronous pair: the spread over both sets of sinks
lappend lines ""
foreach corner $report_corners {
    if {![info exists spread(clk_core,$corner)] || ![info exists spread(clk_cfg,$corner)]} {
        fail "no clk_core and clk_cfg pair at $corner"
        continue
    }
    lassign $spread(clk_core,$corner) core_low core_high core_mean
    lassign $spread(clk_cfg,$corner) cfg_low cfg_high cfg_mean
    set pair [expr {max($core_high, $cfg_high) - min($core_low, $cfg_low)}]
    lappend lines [format "pair clk_core and clk_cfg at %-7s skew %.3f ns, means apart %+.3f ns" $corner $pair \
        [expr {$cfg_mean - $core_mean}]]
    if {$pair > $skew_limit} {
        fail [format "clk_core and clk_cfg at %s: skew %.3f ns over %.1f" $corner $pair $skew_limit]
    }
}

lappend lines ""
if {[llength $failures]} {
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
} else {
    lappend lines "PASS skew at most $skew_limit ns, insertion at most $insertion_limit ns, at [join $report_corners {, }]"
}
set out $::env(REPORT_OUT)
file mkdir [file dirname $out]
set file [open $out w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $failures]} {
    exit 1
}
