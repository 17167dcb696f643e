# Routed wires of the clock trees: length by layer, vias by cut and detour, by clock and tree level

source [file join [file dirname [info script]] .. flow common.tcl]

proc fail {what} {
    puts "FAIL $what"
    if {[info exists ::env(REPORT_OUT)]} {
        file mkdir [file dirname $::env(REPORT_OUT)]
        set file [open $::env(REPORT_OUT) w]
        puts $file "FAIL $what"
        close $file
    }
    exit 1
}

if {![info exists ::env(REPORT_DB)] || ![file exists $::env(REPORT_DB)]} {
    fail "no database: [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : {REPORT_DB unset}}]"
}
set clocks {clk_core clk_cfg}
if {[info exists ::env(REPORT_CLOCKS)]} {
    set clocks $::env(REPORT_CLOCKS)
}

read_corner_views typical
read_db $::env(REPORT_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gate_pattern {*dlclkp*}
set wire_layers {li1 met1 met2 met3 met4 met5}
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
    set below [$layer getLowerLayer]
    if {[$layer getType] eq "CUT" && $below ne "NULL" && [$below getType] eq "ROUTING"} {
        lappend cuts [$layer getName]
    }
}

# Length by layer and vias by cut of a net's routed wire, in um. A path's first point has no
# length; vias sit on the point before them.
proc wire_shapes {net} {
    global dbu
    set lengths {}
    set vias {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == 12} break
        switch $op {
            0 - 1 - 2 - 3 {
                set last {}
            }
            4 - 5 {
                set point [lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {[llength $last]} {
                    set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    dict incr lengths [[$decoder getLayer] getName] $step
                }
                set last $point
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set cut ""
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                        set cut [$layer getName]
                        break
                    }
                }
                dict incr vias $cut
            }
        }
    }
    dict for {layer length} $lengths {
        dict set lengths $layer [expr {double($length) / $dbu}]
    }
    list $lengths $vias
}

# pin places of a net, in um
proc pin_points {net} {
    global dbu
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $points
}

proc half_perimeter {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Rectilinear spanning tree, Prim's: at most 1.5 times the Steiner tree, and close to it for a
# clock net's few pins.
proc spanning_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    set inside [lrepeat $count 0]
    set reach [lrepeat $count Inf]
    lset reach 0 0.0
    set total 0.0
    for {set step 0} {$step < $count} {incr step} {
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $inside $i] && ($best < 0 || [lindex $reach $i] < [lindex $reach $best])} {
                set best $i
            }
        }
        lset inside $best 1
        set total [expr {$total + [lindex $reach $best]}]
        lassign [lindex $points $best] bx by
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $inside $i]} continue
            lassign [lindex $points $i] x y
            set distance [expr {abs($x - $bx) + abs($y - $by)}]
            if {$distance < [lindex $reach $i]} {
                lset reach $i $distance
            }
        }
    }
    return $total
}

# The tree from its port, through buffers and clock gates, down to registers and macros. Each net
# gets its depth, its loads and whether it drives a sink.
proc walk_tree {clock} {
    global block gate_pattern
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port or net for $clock"
    }
    set nets {}
    set front [list [list [$bterm getNet] 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net depth
            if {[dict exists $nets [$net getName]]} continue
            set loads 0
            set sinks 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || ([$master isSequential] && ![string match $gate_pattern [$master getName]])} {
                    incr sinks
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [list [$out getNet] [expr {$depth + 1}]]
                    }
                }
            }
            dict set nets [$net getName] [list $net $depth $loads $sinks]
        }
        set front $next
    }
    return $nets
}

# Levels: the trunk is the chain of single-load nets from the port, the root the first net that
# branches, leaves the nets that drive registers or macros, and upper levels all others.
proc net_levels {nets} {
    set levels {}
    set chain 1
    set order [lsort -integer -index 0 [lmap {name entry} $nets {list [lindex $entry 1] $name}]]
    foreach pair $order {
        set name [lindex $pair 1]
        lassign [dict get $nets $name] net depth loads sinks
        if {$sinks} {
            set level leaf
        } elseif {$chain && $loads == 1} {
            set level trunk
        } elseif {$chain} {
            set level root
            set chain 0
        } else {
            set level upper
        }
        dict set levels $name $level
    }
    return $levels
}

proc value_or {record key fallback} {
    if {[dict exists $record $key]} {
        return [dict get $record $key]
    }
    return $fallback
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} {
        return 0.0
    }
    expr {$count % 2 ? [lindex $sorted [expr {$count / 2}]] : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

set lines {}
lappend lines "database $::env(REPORT_DB)"
lappend lines ""
set header [format "%-9s %-6s %5s %9s" clock level nets wire_um]
foreach layer $wire_layers {
    append header [format " %8s" $layer]
}
foreach cut $cuts {
    append header [format " %6s" $cut]
}
append header [format " %6s %6s %6s %6s" hpwl rmst med_h med_r]
lappend lines $header

set summary {}
foreach clock $clocks {
    set nets [walk_tree $clock]
    if {[dict size $nets] < 2} {
        fail "$clock has no clock tree: [dict size $nets] nets from its port"
    }
    set levels [net_levels $nets]
    set totals {}
    set unrouted {}
    dict for {name entry} $nets {
        lassign $entry net depth loads sinks
        set level [dict get $levels $name]
        if {[$net getWire] eq "NULL"} {
            lappend unrouted $name
            continue
        }
        lassign [wire_shapes $net] lengths vias
        set routed [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
        set points [pin_points $net]
        set box [half_perimeter $points]
        set span [spanning_length $points]
        foreach group [list $level all] {
            if {![dict exists $totals $group]} {
                dict set totals $group {}
            }
            dict update totals $group record {
                dict incr record nets
                dict set record routed [expr {[value_or $record routed 0.0] + $routed}]
                dict set record box [expr {[value_or $record box 0.0] + $box}]
                dict set record span [expr {[value_or $record span 0.0] + $span}]
                dict for {layer length} $lengths {
                    dict set record layer,$layer [expr {[value_or $record layer,$layer 0.0] + $length}]
                }
                dict for {cut count} $vias {
                    dict incr record cut,$cut $count
                }
                if {$box > 0} {
                    dict lappend record box_ratios [expr {$routed / $box}]
                    dict lappend record span_ratios [expr {$routed / $span}]
                }
            }
        }
    }
    if {[llength $unrouted]} {
        fail "$clock: [llength $unrouted] clock nets without a routed wire, first [lindex $unrouted 0]"
    }
    foreach level {trunk root upper leaf all} {
        if {![dict exists $totals $level]} continue
        set record [dict get $totals $level]
        set routed [dict get $record routed]
        set line [format "%-9s %-6s %5d %9.0f" $clock $level [dict get $record nets] $routed]
        foreach layer $wire_layers {
            append line [format " %8.0f" [value_or $record layer,$layer 0.0]]
        }
        foreach cut $cuts {
            append line [format " %6d" [value_or $record cut,$cut 0]]
        }
        set box [dict get $record box]
        set span [dict get $record span]
        append line [format " %6.2f %6.2f %6.2f %6.2f" [expr {$box > 0 ? $routed / $box : 0}] [expr {$span > 0 ? $routed / $span : 0}] \
            [median [value_or $record box_ratios {}]] [median [value_or $record span_ratios {}]]]
        lappend lines $line
    }
    set all [dict get $totals all]
    set upper_share [expr {([value_or $all layer,met3 0.0] + [value_or $all layer,met4 0.0]) / [dict get $all routed]}]
    lappend summary [format "%-9s %.0f um routed, %.1f%% on met3 and met4, %d vias" $clock [dict get $all routed] \
        [expr {100.0 * $upper_share}] [tcl::mathop::+ 0 {*}[lmap cut $cuts {value_or $all cut,$cut 0}]]]
}
lappend lines ""
lappend lines {*}$summary
lappend lines ""
lappend lines "hpwl, rmst: routed length over the pins' half perimeter and over their rectilinear spanning tree, summed over the nets"
lappend lines "med_h, med_r: the same ratios, median over the nets"

set out $::env(REPORT_OUT)
file mkdir [file dirname $out]
set file [open $out w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
