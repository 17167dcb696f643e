# Functional ECO 1: the released clock wiring, kept as it is while the patch routes

# met1 of the clock nets' wires, in square bins of this size, with the net of each box
set eco1_hold(bin) 4000

proc clock_met1_bins {nets} {
    set bins {}
    set bin $::eco1_hold(bin)
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || ![regexp {^(L1M1|M1M2)_} [$via getName]]} continue
            } elseif {[[$shape getTechLayer] getName] ne "met1"} {
                continue
            }
            set box [$shape getBox]
            set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net]
            for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
                for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
                    dict lappend bins $i,$j $entry
                }
            }
        }
    }
    return $bins
}

proc boxes_near {bins x0 y0 x1 y1} {
    set bin $::eco1_hold(bin)
    set found {}
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            if {![dict exists $bins $i,$j]} continue
            foreach entry [dict get $bins $i,$j] {
                lassign $entry a b c d
                if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
                    lappend found $entry
                }
            }
        }
    }
    return $found
}

# Whether a pin has room for an access via: an mcon inside its li1 whose met1 pad, with the
# spacing rule around it, keeps this far (nm) from the centre to any held met1.
set eco1_hold(pad_reach) 260
set eco1_hold(mcon_half) 85
set eco1_hold(step) 20

proc pin_shut_in {iterm bins} {
    set reach $::eco1_hold(pad_reach)
    set inset $::eco1_hold(mcon_half)
    set step $::eco1_hold(step)
    set rects {}
    foreach pin [pin_boxes $iterm] {
        if {[lindex $pin 0] eq "li1"} {
            lappend rects [lrange $pin 1 end]
        }
    }
    set near {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        lappend near {*}[boxes_near $bins [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
    if {![llength $near]} {
        return {}
    }
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set xa [expr {$x0 + $inset}]
        set xb [expr {$x1 - $inset}]
        set ya [expr {$y0 + $inset}]
        set yb [expr {$y1 - $inset}]
        if {$xa > $xb} {
            set xa [expr {($x0 + $x1) / 2}]
            set xb $xa
        }
        if {$ya > $yb} {
            set ya [expr {($y0 + $y1) / 2}]
            set yb $ya
        }
        for {set x $xa} {$x <= $xb} {incr x $step} {
            for {set y $ya} {$y <= $yb} {incr y $step} {
                set free 1
                foreach entry $near {
                    lassign $entry a b c d
                    if {$a < $x + $reach && $c > $x - $reach && $b < $y + $reach && $d > $y - $reach} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    return {}
                }
            }
        }
    }
    return [lsort -unique [lmap entry $near {lindex $entry 4}]]
}

proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        expr {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} ? [continue] : $iterm}
    }
}

proc wired_clock_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        expr {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] ne "NULL" ? $net : [continue]}
    }
}

# Cells with clock met1 over them, between their rails: the router can't reach every pin under
# fixed metal, nor keep clear of it around the cells' own met1.
set eco1_hold(rail_half) 240
set eco1_hold(spacing) 140

proc clashing_cells {insts bins} {
    set rail $::eco1_hold(rail_half)
    set spacing $::eco1_hold(spacing)
    set clashing {}
    foreach inst $insts {
        set box [$inst getBBox]
        if {[llength [boxes_near $bins [expr {[$box xMin] - $spacing}] [expr {[$box yMin] + $rail}] \
                [expr {[$box xMax] + $spacing}] [expr {[$box yMax] - $rail}]]]} {
            lappend clashing $inst
        }
    }
    return $clashing
}

# New and changed cells that clash with the clock wiring move off it: the clock's met1 within this
# reach (um) of them becomes a placement blockage for one legalization, with every other cell
# locked. Returns the cells moved.
set eco1_hold(blockage_reach) 30

proc clear_clock_wires {insts {rounds 3}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set reach [expr {round($::eco1_hold(blockage_reach) * $dbu)}]
    set margin $::eco1_hold(pad_reach)
    set bins [clock_met1_bins [wired_clock_nets]]
    set moved {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set clashing [clashing_cells $insts $bins]
        utl::info FLW 260 "clock wiring round $round: [llength $clashing] cells clash with it"
        if {![llength $clashing]} break
        set boxes {}
        foreach inst $clashing {
            set box [$inst getBBox]
            foreach entry [boxes_near $bins [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]] {
                dict set boxes [lrange $entry 0 3] 1
            }
        }
        set blockages {}
        foreach box [dict keys $boxes] {
            lassign $box x0 y0 x1 y1
            lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
        set moving {}
        foreach inst $clashing {
            dict set moving [$inst getName] 1
            dict set moved [$inst getName] 1
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
    }
    return [dict keys $moved]
}

# shapes of one pin, placed, with their layers
proc pin_boxes {iterm} {
    set transform [[$iterm getInst] getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# Clock nets whose wire reaches every pin, and those that gained pins (new flops on a leaf, a
# new subtree's stub): the first are held whole, the second take wire for their new pins alone.
proc reaches_every_pin {net} {
    set ends {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            lappend ends [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach iterm [$net getITerms] {
        set reached 0
        foreach pin [pin_boxes $iterm] {
            lassign $pin layer x0 y0 x1 y1
            foreach end $ends {
                lassign $end other a b c d
                if {$other eq $layer && $a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
                    set reached 1
                    break
                }
            }
            if {$reached} break
        }
        if {!$reached} {
            return 0
        }
    }
    return 1
}

proc copy_to_special_wire {net wire} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
}

# Tracks beside the clock wires on these layers, this many on each side, are kept from new wire
# while the patch routes, where no wire runs there now: new neighbours doubled the coupling of
# clock nets near the patch and made their flops see the clock 0.2 ns later, with the clock
# wiring itself unchanged. Runs shorter than the length given (um) are left open. In release 1.0
# the router left the next met1 and met2 track beside the leaf wires nearly free. Held as special
# wires they lose that, and a patch through the lanes added 0.8 pF to the clock nets there (run 022).
# The nets above the latest flops, those marked clear, keep two tracks on each side free from new
# wire there too: with one, the second track took twice the wire of release 1.0, and the latest
# flops still saw the clock 70 ps later. Guarding every clock net so left the router 1,100
# violations that it could not mend.
set eco1_hold(guard_layers) {met3 met4}
set eco1_hold(late_guard_layers) {met1 met2}
set eco1_hold(guard_tracks) {met1 2 met2 2 met3 2 met4 2}
set eco1_hold(guard_length) 5.0

# A strip runs from a to b along its wire and spans c to d across it, over one track, and is clear
# where its net is marked so.
proc guard_strips {nets} {
    set block [ord::get_db_block]
    set min_run [expr {round($::eco1_hold(guard_length) * [$block getDefUnits])}]
    set strips {}
    foreach net $nets {
        set clear [expr {[odb::dbIntProperty_find $net eco1_clear] ne "NULL"}]
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            set late [expr {$clear && [$layer getName] in $::eco1_hold(late_guard_layers)}]
            if {[$layer getName] ni $::eco1_hold(guard_layers) && !$late} continue
            set box [$shape getBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
            if {max($x1 - $x0, $y1 - $y0) < $min_run} continue
            lassign [expr {$horizontal ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] a b low high
            set pitch [$layer getPitch]
            set half [expr {[$layer getWidth] / 2}]
            set gap [$layer getSpacing]
            set centre [expr {($low + $high) / 2}]
            for {set track 1} {$track <= [dict get $::eco1_hold(guard_tracks) [$layer getName]]} {incr track} {
                set near [expr {($track - 1) * $pitch + ($track == 1 ? ($high - $low) / 2 : $half) + $gap}]
                set far [expr {$track * $pitch + $half}]
                lappend strips [list [$layer getName] $horizontal $a $b [expr {$centre + $near}] [expr {$centre + $far}] \
                    [expr {$clear && !$late}]]
                lappend strips [list [$layer getName] $horizontal $a $b [expr {$centre - $far}] [expr {$centre - $near}] \
                    [expr {$clear && !$late}]]
            }
        }
    }
    return $strips
}

# The stretch of each strip that a box of another wire, with the spacing around, takes out. A
# signal wire in a clear strip takes nothing out: its net is routed anew instead.
proc guard_cut {layer x0 y0 x1 y1 {signal ""}} {
    upvar 1 strips strips bins bins cuts cuts gaps gaps ripped ripped
    set bin $::eco1_hold(bin)
    set gap [dict get $gaps $layer]
    set x0 [expr {$x0 - $gap}]
    set y0 [expr {$y0 - $gap}]
    set x1 [expr {$x1 + $gap}]
    set y1 [expr {$y1 + $gap}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            if {![dict exists $bins $layer,$i,$j]} continue
            foreach index [dict get $bins $layer,$i,$j] {
                lassign [lindex $strips $index] - horizontal a b c d clear
                if {$horizontal} {
                    set hit [expr {$x0 < $b && $x1 > $a && $y0 < $d && $y1 > $c}]
                    set stretch [list $x0 $x1]
                } else {
                    set hit [expr {$y0 < $b && $y1 > $a && $x0 < $d && $x1 > $c}]
                    set stretch [list $y0 $y1]
                }
                if {!$hit} continue
                if {$clear && $signal ne ""} {
                    dict set ripped $signal 1
                } else {
                    dict lappend cuts $index $stretch
                }
            }
        }
    }
}

# What other wire lies in a strip, with the spacing rule around, is cut out, and the pieces become
# routing obstructions.
proc guard_clock_wires {nets} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set bin $::eco1_hold(bin)
    set strips [guard_strips $nets]
    set bins {}
    set index 0
    foreach strip $strips {
        lassign $strip layer horizontal a b c d
        lassign [expr {$horizontal ? [list $a $c $b $d] : [list $c $a $d $b]}] x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                dict lappend bins $layer,$i,$j $index
            }
        }
        incr index
    }
    set cuts {}
    set ripped {}
    set gaps {}
    foreach layer [concat $::eco1_hold(guard_layers) $::eco1_hold(late_guard_layers)] {
        dict set gaps $layer [[$tech findLayer $layer] getSpacing]
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        set signal [expr {[$net getSigType] eq "CLOCK" ? "" : $net}]
        if {$wire ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            $shapes begin $wire
            set shape [odb::dbShape]
            while {[$shapes next $shape]} {
                set box [$shape getBox]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                foreach layer $layers {
                    if {[dict exists $gaps $layer]} {
                        guard_cut $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $signal
                    }
                }
            }
        }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} continue
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                foreach layer $layers {
                    if {[dict exists $gaps $layer]} {
                        guard_cut $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[dict exists $gaps $layer]} {
                    guard_cut $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            foreach pin [pin_boxes $iterm] {
                lassign $pin layer x0 y0 x1 y1
                if {[dict exists $gaps $layer]} {
                    guard_cut $layer $x0 $y0 $x1 $y1
                }
            }
        }
    }
    set obstructions {}
    set index 0
    foreach strip $strips {
        lassign $strip layer horizontal a b c d
        set pieces [list [list $a $b]]
        if {[dict exists $cuts $index]} {
            foreach cut [dict get $cuts $index] {
                lassign $cut low high
                set kept {}
                foreach piece $pieces {
                    lassign $piece p q
                    if {$high <= $p || $low >= $q} {
                        lappend kept $piece
                        continue
                    }
                    if {$low > $p} {
                        lappend kept [list $p $low]
                    }
                    if {$high < $q} {
                        lappend kept [list $high $q]
                    }
                }
                set pieces $kept
            }
        }
        set layer_object [$tech findLayer $layer]
        foreach piece $pieces {
            lassign $piece p q
            if {$q - $p < 2 * [$layer_object getWidth]} continue
            if {$horizontal} {
                lappend obstructions [odb::dbObstruction_create $block $layer_object $p $c $q $d]
            } else {
                lappend obstructions [odb::dbObstruction_create $block $layer_object $c $p $d $q]
            }
        }
        incr index
    }
    foreach net [dict keys $ripped] {
        odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 263 "[llength $obstructions] pieces of track beside [llength $nets] clock nets kept from new wire, [dict size $ripped] nets routed anew to clear them"
    return $obstructions
}

# The router moves wires of regular nets to make way, dont_touch and FIXED wires included, and
# treats special wires as fixed metal. Each clock net whose wire reaches every pin keeps that wire
# aside, is made special, so that it is not routed, and gets a copy of its shapes as special wires.
# A net with new pins stays as it is, for the router to add wire to them.
proc hold_clock_wires {{free {}}} {
    foreach net $free {
        odb::dbWire_destroy [$net getWire]
    }
    set guards [guard_clock_wires [wired_clock_nets]]
    set held {}
    set grown 0
    foreach net [wired_clock_nets] {
        if {![reaches_every_pin $net]} {
            incr grown
            continue
        }
        set wire [$net getWire]
        copy_to_special_wire $net $wire
        $wire detach
        $net setSpecial
        lappend held [list $net $wire]
    }
    utl::info FLW 261 "[llength $held] clock nets held, $grown left open to new pins"
    return [list $held $guards]
}

proc release_clock_wires {hold} {
    lassign $hold held guards
    foreach obstruction $guards {
        odb::dbObstruction_destroy $obstruction
    }
    foreach entry $held {
        lassign $entry net wire
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearSpecial
        $wire attach $net
    }
}

# Clock nets whose met1 shuts in a pin that is still to be routed; these are routed anew.
proc clock_nets_in_the_way {} {
    set bins [clock_met1_bins [wired_clock_nets]]
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [signal_iterms $inst] {
            if {[[$iterm getNet] getWire] ne "NULL"} continue
            foreach net [pin_shut_in $iterm $bins] {
                dict set nets $net [$iterm getName]
            }
        }
    }
    dict for {net pin} $nets {
        utl::warn FLW 262 "[$net getName] is routed anew: its wire shuts in $pin"
    }
    dict keys $nets
}
