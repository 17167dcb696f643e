# Spare cell clusters of revision C, placed on a diamond lattice over the placed logic

proc read_spare_cluster {path} {
    set cells {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign [split $line "\t"] master count role
        lappend cells $master $count $role
    }
    close $file
    return $cells
}

# Logic cell centres in um: physical cells, macros and earlier spares left out.
proc spare_logic_points {block} {
    set dbu [$block getDefUnits]
    set points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp $::spare(physical_pattern) [$master getName]]} continue
        if {[string match $::spare(prefix)* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return $points
}

# Lattice points (x + y and x - y on a grid of twice the reach) lie a Manhattan reach apart,
# so every point of the plane is within one reach of its nearest lattice point.
# The lattice's offset is the one of a few trial offsets that needs the fewest sites.
proc spare_sites {points reach steps} {
    set best {}
    for {set i 0} {$i < $steps} {incr i} {
        for {set j 0} {$j < $steps} {incr j} {
            set offset_x [expr {2.0 * $reach * $i / $steps}]
            set offset_y [expr {2.0 * $reach * $j / $steps}]
            set sites {}
            foreach {x y} $points {
                set s [expr {round(($x - $offset_x + $y - $offset_y) / (2.0 * $reach))}]
                set t [expr {round(($x - $offset_x - $y + $offset_y) / (2.0 * $reach))}]
                dict set sites "$s $t" [list [expr {$offset_x + $reach * ($s + $t)}] [expr {$offset_y + $reach * ($s - $t)}]]
            }
            if {![llength $best] || [dict size $sites] < [llength $best]} {
                set best [dict values $sites]
            }
        }
    }
    return $best
}

# A site on a macro or its halo, or outside the core, moves to the nearest free point.
proc spare_free_site {x y core blockages} {
    set x [expr {max([lindex $core 0], min([lindex $core 2], $x))}]
    set y [expr {max([lindex $core 1], min([lindex $core 3], $y))}]
    foreach box $blockages {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves {}
        foreach {nx ny} [list $x0 $y $x1 $y $x $y0 $x $y1] {
            if {$nx < [lindex $core 0] || $nx > [lindex $core 2] || $ny < [lindex $core 1] || $ny > [lindex $core 3]} continue
            lappend moves [list [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
        }
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    list $x $y
}

# points of a vertical strip of the core, on a grid of spare(open_pitch)
proc spare_grid {left right core} {
    set grid {}
    for {set x $left} {$x <= $right} {set x [expr {$x + $::spare(open_pitch)}]} {
        for {set y [lindex $core 1]} {$y <= [lindex $core 3]} {set y [expr {$y + $::spare(open_pitch)}]} {
            lappend grid $x $y
        }
    }
    return $grid
}

proc insert_spares {} {
    global spare
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set core_box [$block getCoreArea]
    set margin $spare(edge_margin)
    set core [list [expr {[$core_box xMin] / double($dbu) + $margin}] [expr {[$core_box yMin] / double($dbu) + $margin}] \
        [expr {[$core_box xMax] / double($dbu) - $margin}] [expr {[$core_box yMax] / double($dbu) - $margin}]]
    set blockages {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend blockages [list [expr {[$box xMin] / double($dbu) - $spare(macro_halo)}] \
            [expr {[$box yMin] / double($dbu) - $spare(macro_halo)}] \
            [expr {[$box xMax] / double($dbu) + $spare(macro_halo)}] [expr {[$box yMax] / double($dbu) + $spare(macro_halo)}]]
    }

    # Global placement leaves some cells over the SRAMs; they are taken where legalizing puts them.
    set points {}
    foreach {x y} [spare_logic_points $block] {
        lappend points {*}[spare_free_site $x $y $core $blockages]
    }

    # Repair later puts buffers on long nets across the core between the SRAM columns, where the
    # placement may have left no logic, so every free point there counts too.
    set centre_x [expr {([$core_box xMin] + [$core_box xMax]) / 2.0 / $dbu}]
    set open_left [lindex $core 0]
    set open_right [lindex $core 2]
    set west_end [lindex $core 2]
    set east_start [lindex $core 0]
    foreach box $blockages {
        lassign $box x0 y0 x1 y1
        if {$x1 < $centre_x} {
            set open_left [expr {max($open_left, $x1)}]
            set west_end [expr {min($west_end, $x0)}]
        } elseif {$x0 > $centre_x} {
            set open_right [expr {min($open_right, $x0)}]
            set east_start [expr {max($east_start, $x1)}]
        }
    }
    foreach {x y} [spare_grid $open_left $open_right $core] {
        lappend points $x $y
    }

    # lattice sites under the logic
    set sites {}
    foreach site [spare_sites $points $spare(reach) $spare(offset_steps)] {
        lappend sites [spare_free_site {*}$site $core $blockages]
    }

    # Cells that a moved site left beyond reach get clusters of their own, each at the cell that
    # brings the most of them within reach. The strips between the SRAM columns and the core's edge
    # count here too, since repair buffers the nets of the pins there; added to the lattice's
    # points instead, they would shift the whole lattice.
    set cover $points
    foreach {x y} [concat [spare_grid [lindex $core 0] $west_end $core] [spare_grid $east_start [lindex $core 2] $core]] {
        lappend cover $x $y
    }
    set uncovered {}
    foreach {x y} $cover {
        set covered 0
        foreach site $sites {
            if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $spare(reach)} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend uncovered [list $x $y]
        }
    }
    set added 0
    while {[llength $uncovered]} {
        set best {}
        set best_count 0
        foreach candidate $uncovered {
            lassign $candidate cx cy
            set count 0
            foreach point $uncovered {
                if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $spare(reach)} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best_count $count
                set best $candidate
            }
        }
        set site [spare_free_site {*}$best $core $blockages]
        lappend sites $site
        incr added
        set remaining {}
        foreach point $uncovered {
            if {abs([lindex $point 0] - [lindex $site 0]) + abs([lindex $point 1] - [lindex $site 1]) > $spare(reach)} {
                lappend remaining $point
            }
        }
        if {[llength $remaining] == [llength $uncovered]} {
            utl::error FLW 301 "no free site reaches the cell at $best"
        }
        set uncovered $remaining
    }
    utl::info FLW 300 "spare clusters: [llength $sites], $added of them for cells beyond the lattice's reach"

    # clusters, each in rows as wide as a third of its cells
    set cluster [read_spare_cluster $spare(cluster_file)]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set width 0
    foreach {master_name count role} $cluster {
        set width [expr {$width + $count * [[$db findMaster $master_name] getWidth]}]
    }
    set row_width [expr {$width / $spare(rows)}]

    # A cluster whose site lies in a unit's region joins that unit's group, since legalizing keeps
    # other cells out of the region and would move it beyond reach of the unit's cells.
    set region_boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend region_boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set index 0
    foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
        set cluster_name [format "%sc%03d" $spare(prefix) $index]
        set site_region NULL
        foreach entry $region_boxes {
            lassign $entry region x_min y_min x_max y_max
            set site_x [expr {round([lindex $site 0] * $dbu)}]
            set site_y [expr {round([lindex $site 1] * $dbu)}]
            if {$site_x >= $x_min && $site_x <= $x_max && $site_y >= $y_min && $site_y <= $y_max} {
                set site_region $region
            }
        }
        set x0 [expr {round([lindex $site 0] * $dbu) - $row_width / 2}]
        set y0 [expr {round([lindex $site 1] * $dbu) - $row_height * $spare(rows) / 2}]
        set tie_net [odb::dbNet_create $block ${cluster_name}_tie]
        set x $x0
        set y $y0
        set member 0
        foreach {master_name count role} $cluster {
            set master [$db findMaster $master_name]
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master ${cluster_name}_$member]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                if {$role eq "tie"} {
                    [$inst findITerm LO] connect $tie_net
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                            $iterm connect $tie_net
                        }
                    }
                }
                if {$site_region ne "NULL"} {
                    $site_region addInst $inst
                    [$block findGroup [$site_region getName]] addInst $inst
                }
                # A dont_touch flop stops the tree builder, so spare flops stay free.
                if {$role ne "flop"} {
                    $inst setDoNotTouch 1
                }
                incr member
                set x [expr {$x + [$master getWidth]}]
                if {$x - $x0 >= $row_width} {
                    set x $x0
                    set y [expr {$y + $row_height}]
                }
            }
        }
        $tie_net setDoNotTouch 1
        incr index
    }
    global_connect
}
