# Hold-buffer area as a share of the standard-cell area, at the ss, tt and ff corners, on the routed design

source [file join [file dirname [info script]] .. flow common.tcl]

set limit_pct 8.0
set report_corners {slow typical fast}
# names that timing repair and the ECO stage give the buffers they add for hold
set hold_patterns {hold[0-9]* eco_hold_[0-9]*}
set physical_patterns {*__fill_* *__decap_* *__tapvpwrvgnd_*}

set ::clock_tree_built 1
read_corner_views $report_corners
read_db $::env(REPORT_DB)
read_constraints
set_propagated_clock [all_clocks]

set failures {}
foreach corner $report_corners {
    set spef $::env(REPORT_SPEF_STEM)_$corner.spef
    if {![file exists $spef]} {
        lappend failures "no parasitics for $corner: $spef"
        continue
    }
    read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc area_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set cell_area 0.0
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [matches [$master getName] $physical_patterns]} continue
    set cell_area [expr {$cell_area + [area_of $inst]}]
    if {[matches [$inst getName] $hold_patterns]} {
        lappend buffers $inst
    }
}
if {$cell_area <= 0} {
    lappend failures "no standard cells"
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

# A buffer is needed at a corner where the worst hold path through it would fail without the hold
# buffers along it.
set lines {}
lappend lines [format "%-9s %8s %10s %8s  %s" corner needed area_um2 share "by kind of path (count, um2)"]
set placed_kinds {}
set total_area 0.0
foreach inst $buffers {
    set total_area [expr {$total_area + [area_of $inst]}]
}
foreach corner $report_corners {
    set needed 0
    set needed_area 0.0
    set kinds {}
    set estimate 0
    foreach inst $buffers {
        set out [$inst getName]/X
        if {[catch {find_timing_paths -through [get_pins $out] -path_delay min -scene $corner} path]
            || ![llength $path]} continue
        set area [area_of $inst]
        set kind [path_kind $path]
        if {$corner eq [lindex $report_corners end]} {
            dict lappend placed_kinds $kind $area
        }
        if {[get_property $path slack] - [hold_delay $path] >= 0} continue
        incr needed
        set needed_area [expr {$needed_area + $area}]
        if {$kind eq "sram"} {
            set estimate 1
        }
        if {![dict exists $kinds $kind]} {
            dict set kinds $kind {0 0.0}
        }
        lassign [dict get $kinds $kind] count sum
        dict set kinds $kind [list [incr count] [expr {$sum + $area}]]
    }
    set share [expr {$cell_area > 0 ? 100.0 * $needed_area / $cell_area : 0.0}]
    set detail [lmap {kind values} $kinds {format "%s %d %.0f" $kind {*}$values}]
    lappend lines [format "%-9s %8d %10.0f %7.2f%%  %s%s" $corner $needed $needed_area $share \
        [join $detail {; }] [expr {$estimate ? " (estimate: rests on the typical SRAM model)" : ""}]]
    if {$share > $limit_pct} {
        lappend failures [format "%s: hold buffers needed there take %.2f%% of the cell area, over %.1f%%" \
            $corner $share $limit_pct]
    }
}
set share [expr {$cell_area > 0 ? 100.0 * $total_area / $cell_area : 0.0}]
set detail [lmap {kind areas} $placed_kinds {format "%s %d %.0f" $kind [llength $areas] [tcl::mathop::+ {*}$areas]}]
lappend lines [format "%-9s %8d %10.0f %7.2f%%  %s%s" placed [llength $buffers] $total_area $share [join $detail {; }] \
    [expr {[dict exists $placed_kinds sram] ? " (estimate: rests on the typical SRAM model)" : ""}]]
lappend lines [format "of %.0f um2 of standard cells; placed buffers by their worst path at the %s corner" $cell_area \
    [lindex $report_corners end]]
if {$share > $limit_pct} {
    lappend failures [format "hold buffers take %.2f%% of the cell area, over %.1f%%" $share $limit_pct]
}

lappend lines ""
if {[llength $failures]} {
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
} else {
    lappend lines "PASS hold buffers at most $limit_pct% of the standard-cell area at every corner"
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
