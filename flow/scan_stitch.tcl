# Scan chains by location, sourced by place.tcl

proc scan_flops_of {clock {edge -clock}} {
    set flops {}
    foreach cell [all_registers $edge [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A serpentine through bins of rows: west to east in one bin, east to west in the next.
proc serpentine {flops bin descending} {
    set rows {}
    foreach inst $flops {
        lassign [centre_of $inst] x y
        dict lappend rows [expr {$y / $bin}] [list $x $inst]
    }
    set order [lsort -integer [dict keys $rows]]
    if {$descending} {
        set order [lreverse $order]
    }
    set path {}
    set east 1
    foreach row $order {
        set line [lsort -integer -index 0 [dict get $rows $row]]
        if {!$east} {
            set line [lreverse $line]
        }
        foreach entry $line {
            lappend path [lindex $entry 1]
        }
        set east [expr {!$east}]
    }
    return $path
}

# First stages of synchronizers: flops named as rre_sync's first flop, and flops whose D comes
# straight from a flop of another domain.
proc first_stages {domain_of} {
    global scan
    set found {}
    dict for {inst clock} $domain_of {
        if {[string match $scan(first_stage_pattern) [$inst getName]]} {
            dict set found $inst 1
            continue
        }
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict exists $domain_of $driver] && [dict get $domain_of $driver] ne $clock} {
                dict set found $inst 1
            }
        }
    }
    return $found
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 20 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        $bterm connect $net
    }
    return $net
}

# Drops the cells that only drove a port before the chain took it over, such as a tie cell and
# its buffer behind scan_out.
proc drop_dead_drivers {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} return
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            drop_dead_drivers $input
        }
    }
    odb::dbNet_destroy $net
}

proc stitch_chains {} {
    global scan
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set bin [expr {20 * $dbu}]

    set domain_of {}
    foreach {clock chains} $scan(chains) {
        foreach inst [scan_flops_of $clock] {
            if {[dict exists $domain_of $inst]} {
                utl::error FLW 21 "[$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
            }
            dict set domain_of $inst $clock
        }
    }
    set total 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            incr total
            if {![dict exists $domain_of $inst]} {
                utl::error FLW 22 "[$inst getName] is a scan flop of no chain's clock"
            }
        }
    }
    set falling_edge {}
    foreach {clock chains} $scan(chains) {
        foreach inst [scan_flops_of $clock -fall_clock] {
            dict set falling_edge $inst 1
        }
    }
    set first_stage [first_stages $domain_of]
    utl::info FLW 23 "$total scan flops, [dict size $falling_edge] on falling edges, [dict size $first_stage] first stages of synchronizers"

    set enable [port_net $block scan_en]
    foreach {clock chains} $scan(chains) {
        set flops [lsort -integer -index 0 [lmap inst [dict keys [dict filter $domain_of value $clock]] {
            list [lindex [centre_of $inst] 0] $inst
        }]]
        set count [llength $flops]
        set share [expr {double($count) / [llength $chains]}]
        set index 0
        foreach chain $chains {
            # a strip of the domain's flops by x, down its west half and up its east half
            set strip [lmap entry [lrange $flops [expr {round($index * $share)}] [expr {round(($index + 1) * $share) - 1}]] {
                lindex $entry 1
            }]
            incr index
            set half [expr {[llength $strip] / 2}]
            set path [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $bin 1] \
                             [serpentine [lrange $strip $half end] $bin 0]]
            if {![llength $path]} {
                utl::error FLW 24 "chain $chain on $clock has no flops"
            }

            # Flops on the falling edge shift first: behind a rising-edge flop one would take
            # the bit that flop took in the same cycle.
            set falling [lmap inst $path {expr {[dict exists $falling_edge $inst] ? $inst : [continue]}}]
            set rising [lmap inst $path {expr {[dict exists $falling_edge $inst] ? [continue] : $inst}}]
            set path [concat $falling $rising]

            # no chain ends on a synchronizer's first stage
            set last [expr {[llength $path] - 1}]
            while {$last > 0 && [dict exists $first_stage [lindex $path $last]]} {
                incr last -1
            }
            if {$last != [llength $path] - 1} {
                set tail [lindex $path $last]
                set path [concat [lreplace $path $last $last] [list $tail]]
            }
            if {[dict exists $first_stage [lindex $path end]]} {
                utl::error FLW 25 "chain $chain holds only first stages of synchronizers"
            }

            set previous [port_net $block "scan_in\[$chain\]"]
            foreach inst $path {
                [$inst findITerm SCD] connect $previous
                [$inst findITerm SCE] connect $enable
                set previous [output_net $inst Q]
            }
            set out [$block findBTerm "scan_out\[$chain\]"]
            set old [$out getNet]
            $out disconnect
            $out connect $previous
            if {$old ne "NULL"} {
                drop_dead_drivers $old
            }
            utl::info FLW 26 [format "chain %d on %s: %d flops, ends at %s" $chain $clock [llength $path] \
                [[lindex $path end] getName]]
        }
    }
}
