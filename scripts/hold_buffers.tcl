# Hold-buffer area as a share of the standard-cell area, by mode and by ss, tt and ff corner, on the routed design

source [file join [file dirname [info script]] .. flow common.tcl]

set limit_pct 8.0
if {[info exists ::env(REPORT_LIMIT_PCT)]} {
    set limit_pct $::env(REPORT_LIMIT_PCT)
}
set report_corners {slow typical fast}
# names that timing repair and the ECO stage give the buffers they add for hold
set hold_patterns {hold[0-9]* eco_hold_[0-9]* eco1_hold_[0-9]*}
set physical_patterns {*__fill_* *__decap_* *__tapvpwrvgnd_*}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc sram_pin {pin} {
    set inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# What the worst hold path through a buffer runs between, at one corner.
proc path_kind {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set names [list [get_full_name $start] [get_full_name $end]]
    if {[get_property $start is_port] || [get_property $end is_port]} {
        set port [expr {[get_property $start is_port] ? [lindex $names 0] : [lindex $names 1]}]
        foreach {pattern kind} {s_raw_* pass-through m_raw_* pass-through s_cir_* cir scan_* scan} {
            if {[string match $pattern $port]} {
                return "port $kind"
            }
        }
        return "port other"
    }
    if {[sram_pin $start] || [sram_pin $end]} {
        return "sram"
    }
    # a chain link, from a flop's output to the next flop's scan input
    if {[get_property $end name] eq "SCD"} {
        return "scan"
    }
    set launch [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    if {$launch ne $capture} {
        return "$launch to $capture"
    }
    return "within $launch"
}

# delay of the hold buffers along a path, from the arrival at each buffer's input and output
proc hold_delay {path} {
    global hold_patterns
    set delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [regexp {^(.*)/X$} $pin -> cell] && [matches $cell $hold_patterns]} {
            set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    return $delay
}

# One mode, in a session of its own, with its own SDC and case analysis. Its three corners share
# the session. That is safe here because clk_cfg, the only generated clock, is defined at a port
# from another port, so no source latency of it differs between corners. The session writes what
# it found for the last run below, which judges both modes.
if {[info exists ::env(REPORT_MODE)]} {
    set mode $::env(REPORT_MODE)
    set failures {}

    set ::clock_tree_built 1
    read_corner_views $report_corners
    read_db $::env(REPORT_DB)

    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cell_area 0.0
    set buffers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [matches [$master getName] $physical_patterns]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[matches [$inst getName] $hold_patterns]} {
            dict set buffers [$inst getName] $area
        }
    }

    # Parasitics go in ahead of the constraints, so that the port budgets take their reference
    # pins on the extracted wires.
    set timed_corners {}
    foreach corner $report_corners {
        set spef $::env(REPORT_SPEF_STEM)_$corner.spef
        if {![file exists $spef]} {
            lappend failures "no parasitics for $mode at $corner: $spef"
            continue
        }
        read_spef -corner $corner $spef
        lappend timed_corners $corner
    }

    # The flow's merged constraints leave the test ports free. Here each mode keeps its own ties.
    unset -nocomplain ::env(FLOW_SCAN_FREE)
    set sdc $::env(REPORT_SDC)
    if {![file exists $sdc]} {
        lappend failures "no constraints for $mode: $sdc"
        set timed_corners {}
    } else {
        read_sdc $sdc
        if {![llength [all_clocks]]} {
            lappend failures "no clocks in the constraints of $mode: $sdc"
            set timed_corners {}
        }
        set_propagated_clock [all_clocks]
    }

    # worst hold path through each buffer, and whether it would fail without the hold buffers on it
    set timed {}
    foreach corner $timed_corners {
        dict set timed $corner {}
        foreach name [dict keys $buffers] {
            set paths [find_timing_paths -through [get_pins $name/X] -path_delay min -scene $corner -sort_by_slack]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            set needed [expr {[get_property $path slack] - [hold_delay $path] < 0}]
            dict set timed $corner $name [list [path_kind $path] $needed]
        }
    }

    set data $::env(REPORT_DATA_STEM)_$mode.data
    file mkdir [file dirname $data]
    set file [open $data.tmp w]
    puts $file [list mode $mode cell_area $cell_area buffers $buffers timed $timed failures $failures]
    close $file
    file rename -force $data.tmp $data
    exit 0
}

# Both modes joined. A buffer needed in both counts under each, and once in the total.
set modes $::env(REPORT_MODES)
set failures {}
set found {}
foreach mode $modes {
    set data $::env(REPORT_DATA_STEM)_$mode.data
    if {![file exists $data]} {
        lappend failures "no timing of $mode: $data is missing, see $::env(REPORT_DATA_STEM)_$mode.log"
        continue
    }
    set file [open $data]
    set result [read $file]
    close $file
    lappend failures {*}[dict get $result failures]
    dict set found $mode $result
}

set cell_area 0.0
set buffers {}
if {[dict size $found]} {
    set first [lindex [dict values $found] 0]
    set cell_area [dict get $first cell_area]
    set buffers [dict get $first buffers]
    dict for {mode result} $found {
        if {[dict get $result cell_area] != $cell_area || [dict get $result buffers] ne $buffers} {
            lappend failures "the modes were timed on different layouts"
        }
    }
}
if {$cell_area <= 0} {
    lappend failures "no standard cells"
}

proc share_of {area} {
    expr {$::cell_area > 0 ? 100.0 * $area / $::cell_area : 0.0}
}
proc area_sum {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [dict get $::buffers $name]}]
    }
    return $sum
}
proc judge {what area} {
    if {[share_of $area] > $::limit_pct} {
        lappend ::failures [format "%s: hold buffers take %.2f%% of the cell area, over %.1f%%" $what \
            [share_of $area] $::limit_pct]
    }
}

# buffers needed, and the kinds of their paths, by mode and corner
set columns {}
set timed_columns {}
set kinds {}
set lines {}
lappend lines [format "%-6s %-8s %7s %9s %7s %8s" mode corner needed area_um2 share no_path]
foreach corner $report_corners {
    set needed_at($corner) {}
    set estimate_at($corner) ""
}
foreach mode $modes {
    set needed_in($mode) {}
    set sram_in($mode) {}
    foreach corner $report_corners {
        lappend columns $mode/$corner
        if {![dict exists $found $mode timed $corner]} {
            lappend lines [format "%-6s %-8s %s" $mode $corner "not timed"]
            continue
        }
        lappend timed_columns $mode/$corner
        set paths [dict get $found $mode timed $corner]
        set names {}
        set estimate ""
        dict for {name result} $paths {
            lassign $result kind need
            if {$kind eq "sram"} {
                lappend sram_in($mode) $name
            }
            if {!$need} continue
            lappend names $name
            lappend needed_at($corner) $name
            lappend needed_in($mode) $name
            lappend kinds $kind
            incr kind_count($kind,$mode/$corner)
            if {$kind eq "sram"} {
                set estimate " *"
                set estimate_at($corner) " *"
            }
        }
        set area [area_sum $names]
        lappend lines [format "%-6s %-8s %7d %9.0f %6.2f%% %8d%s" $mode $corner [llength $names] $area \
            [share_of $area] [expr {[dict size $buffers] - [dict size $paths]}] $estimate]
        judge "$mode at $corner" $area
    }
}
foreach corner $report_corners {
    if {[llength [lsearch -all -glob $timed_columns */$corner]] < [llength $modes]} {
        lappend lines [format "%-6s %-8s %s" total $corner "not timed in every mode"]
        continue
    }
    set names [lsort -unique $needed_at($corner)]
    set area [area_sum $names]
    lappend lines [format "%-6s %-8s %7d %9.0f %6.2f%%%s" total $corner [llength $names] $area [share_of $area] \
        $estimate_at($corner)]
    judge "both modes at $corner" $area
}
set area [area_sum [dict keys $buffers]]
lappend lines [format "%-15s %7d %9.0f %6.2f%%" placed [dict size $buffers] $area [share_of $area]]
judge placed $area

# buffers that no path of a mode needs at any of its corners
set spare_marked 0
foreach mode $modes {
    if {[llength [lsearch -all -glob $timed_columns $mode/*]] < [llength $report_corners]} {
        lappend lines [format "%-15s %s" "spare in $mode" "not timed at every corner"]
        continue
    }
    set spare {}
    set estimate ""
    foreach name [dict keys $buffers] {
        if {$name ni $needed_in($mode)} {
            lappend spare $name
            if {$name in $sram_in($mode)} {
                set estimate " *"
                set spare_marked 1
            }
        }
    }
    set area [area_sum $spare]
    lappend lines [format "%-15s %7d %9.0f %6.2f%%  needed in %s at no corner%s" "spare in $mode" \
        [llength $spare] $area [share_of $area] $mode $estimate]
}
# With a limit given, the buffers that no mode needs at any corner count against the placed ones.
if {[info exists ::env(REPORT_SPARE_PCT)]} {
    if {[llength $timed_columns] < [llength $columns]} {
        lappend failures "spare buffers not judged: not every mode is timed at every corner"
    } else {
        set spare {}
        foreach name [dict keys $buffers] {
            set used 0
            foreach mode $modes {
                if {$name in $needed_in($mode)} {
                    set used 1
                }
            }
            if {!$used} {
                lappend spare $name
            }
        }
        set placed [dict size $buffers]
        set share [expr {$placed ? 100.0 * [llength $spare] / $placed : 0.0}]
        lappend lines [format "%-15s %7d %9.0f %6.1f%% of the placed buffers, needed in no mode at any corner" \
            "spare in all" [llength $spare] [area_sum $spare] $share]
        if {$share > $::env(REPORT_SPARE_PCT)} {
            lappend failures [format "%d of %d hold buffers are needed in no mode at any corner, %.1f%%, over %s%%" \
                [llength $spare] $placed $share $::env(REPORT_SPARE_PCT)]
        }
    }
}
lappend lines [format "of %.0f um2 of standard cells, without fill, decap and tap cells" $cell_area]
lappend lines "A buffer needed in both modes counts under each, and once in the total."

# placed buffers by the kind of their worst path at the last corner, in each mode
set last [lindex $report_corners end]
foreach mode $modes {
    if {![dict exists $found $mode timed $last]} continue
    set by_kind {}
    dict for {name record} [dict get $found $mode timed $last] {
        dict lappend by_kind [lindex $record 0] $name
    }
    set parts [lmap kind [lsort [dict keys $by_kind]] {
        format "%s %d (%.0f um2)" $kind [llength [dict get $by_kind $kind]] [area_sum [dict get $by_kind $kind]]
    }]
    lappend lines "placed in $mode by worst path at $last: [join $parts {, }]"
}

# needed buffers by the kind of their worst path
lappend lines ""
lappend lines [format "%-21s%s" "kind of path" [join [lmap column $columns {format " %14s" $column}] ""]]
if {![llength $kinds] && [llength $timed_columns] == [llength $columns]} {
    lappend lines "no hold buffer is needed in any mode at any corner"
}
foreach kind [lsort -unique $kinds] {
    set counts {}
    foreach column $columns {
        if {$column ni $timed_columns} {
            lappend counts -
        } elseif {[info exists kind_count($kind,$column)]} {
            lappend counts $kind_count($kind,$column)
        } else {
            lappend counts 0
        }
    }
    lappend lines [format "%-21s%s%s" $kind [join [lmap count $counts {format " %14s" $count}] ""] \
        [expr {$kind eq "sram" ? " *" : ""}]]
}
if {"sram" in $kinds || $spare_marked} {
    lappend lines "* with paths that start or end at an SRAM, whose only view is typical, so an estimate"
}

lappend lines ""
if {[llength $failures]} {
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
} else {
    lappend lines "PASS hold buffers at most $limit_pct% of the standard-cell area in each mode at every corner"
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
