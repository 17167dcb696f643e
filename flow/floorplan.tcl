# Floorplan of beas_rre

source [file join [file dirname [info script]] common.tcl]
load_stage
dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The outline comes from the settings. The cell area (flops counted as their scan twins) and the
# macros give the utilization that the log reports against the target that sized the outline.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# snap the core margin to sites and rows
foreach lib [$db getLibs] {
    set site [$lib findSite $kit(site)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_x [expr {ceil($fp(core_margin) / $site_width) * $site_width}]
set core_y [expr {ceil($fp(core_margin) / $row_height) * $row_height}]
set die_width $fp(die_width)
set die_height $fp(die_height)
set core_width [expr {$die_width - 2 * $core_x}]
set core_height [expr {$die_height - 2 * $core_y}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        utl::error FLW 1 "the settings' outline leaves a core side of $size um, not a multiple of $step um"
    }
}

# The two stacks and the corridor need a least size.
set sram [$db findMaster $kit(sram)]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]
set stack_pitch [expr {round(($macro_height + $fp(macro_channel)) / $fp(sram_top_pitch)) * $fp(sram_top_pitch)}]
set stack_height [expr {3 * $stack_pitch + $macro_height}]
set least_width [expr {$fp(corridor) + 2 * ($fp(outer_channel) + $macro_width) + 200.0}]
set least_height [expr {$stack_height + 2 * ($fp(sram_top_pitch) + 28.0)}]
if {$core_width < $least_width || $core_height < $least_height} {
    utl::error FLW 2 [format "core %.0f x %.0f um is below the stacks' %.0f x %.0f um" \
        $core_width $core_height $least_width $least_height]
}
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]

initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_right $core_top]
utl::info FLW 3 [format "core %.2f x %.2f um, cells %.0f um2 with scan flops, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks, as the kit lists them
set tracks [open $::env(TRACKS_FILE)]
while {[gets $tracks line] >= 0} {
    if {[llength $line] != 4} continue
    lassign $line layer axis offset pitch
    set track($layer,$axis) [list $offset $pitch]
}
close $tracks
foreach layer {li1 met1 met2 met3 met4 met5} {
    lassign $track($layer,X) x_offset x_pitch
    lassign $track($layer,Y) y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_layers

# Macros: set A stands on the west side mirrored (MY), set B on the east as drawn (R0), so that
# each port-0 control edge with clk0 faces the centre. Each top edge sits 0.8 um above a multiple
# of 6.9 um, which sets the channels to about 60 um.
set macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 8} {
    utl::warn FLW 4 "[llength $macros] macros of $kit(sram) found, the floorplan expects 8"
}
set set_a {}
set set_b {}
foreach inst $macros {
    if {$fp(set_a_pattern) ne ""} {
        set in_a [string match $fp(set_a_pattern) [$inst getName]]
    } else {
        set in_a [expr {[llength $set_a] < [llength $macros] / 2}]
    }
    if {$in_a} {
        lappend set_a $inst
    } else {
        lappend set_b $inst
    }
}

set stack_bottom [expr {$core_y + ($core_height - $stack_height) / 2.0}]
set first_top [expr {$stack_bottom + $macro_height}]
set first_top [expr {round(($first_top - $fp(sram_top_offset)) / $fp(sram_top_pitch)) * $fp(sram_top_pitch) + $fp(sram_top_offset)}]
set west_x [expr {$core_x + $fp(corridor) + $fp(outer_channel)}]
set east_x [expr {$core_right - $fp(outer_channel) - $macro_width}]
set west_x [expr {ceil($west_x / $site_width) * $site_width}]
set east_x [expr {floor($east_x / $site_width) * $site_width}]

foreach {stack x orientation} [list $set_a $west_x MY $set_b $east_x R0] {
    set level 0
    foreach inst $stack {
        set y [expr {$first_top + $level * $stack_pitch - $macro_height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        incr level
    }
}

# No cells in a strip along each stack's inner face. The port-1 wires run out through the
# channels between macros, and with the engine's cells up to the face global routing overflowed
# at the channel mouths.
set stack_low [expr {$first_top - $macro_height}]
set stack_high [expr {$first_top + 3 * $stack_pitch}]
set strips [list [expr {$west_x + $macro_width}] [expr {$west_x + $macro_width + $fp(face_strip)}] \
    [expr {$east_x - $fp(face_strip)}] $east_x]
foreach {left right} $strips {
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($stack_low * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($stack_high * $dbu)}]
}

# The rows are cut at the strips, so that no tap stands there.
set site_dbu [$site getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($stack_high * $dbu) || [$box yMax] <= round($stack_low * $dbu)} continue
    set pieces [list [$box xMin] [$box xMax]]
    foreach {left right} $strips {
        set left [expr {int(floor($left * $dbu / $site_dbu)) * $site_dbu}]
        set right [expr {int(ceil($right * $dbu / $site_dbu)) * $site_dbu}]
        set cut {}
        foreach {start end} $pieces {
            if {$end <= $left || $start >= $right} {
                lappend cut $start $end
                continue
            }
            if {$start < $left} {
                lappend cut $start $left
            }
            if {$end > $right} {
                lappend cut $right $end
            }
        }
        set pieces $cut
    }
    if {$pieces eq [list [$box xMin] [$box xMax]]} continue
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach {start end} $pieces {
        odb::dbRow_create $block ${name}_$index $site $start $y $orient HORIZONTAL \
            [expr {($end - $start) / $site_dbu}] $site_dbu
        incr index
    }
}

# Cells of the logic in front of a group's registers: a cell joins when every load of its outputs
# is already in the group. Flat synthesis names only the registers by their unit.
proc add_fanin_logic {group region} {
    set members {}
    foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
    }
    set added 0
    set front [$group getInsts]
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set cell [$driver getInst]
                    set master [$cell getMaster]
                    if {[dict exists $members [$cell getName]] || [$master isBlock] || [$master isSequential]
                        || [$cell getGroup] ne "NULL"} continue
                    set inside 1
                    foreach output [$cell getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        if {[llength [[$output getNet] getBTerms]]} {
                            set inside 0
                        }
                        foreach load [[$output getNet] getITerms] {
                            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                                set inside 0
                            }
                        }
                    }
                    if {!$inside} continue
                    $group addInst $cell
                    $region addInst $cell
                    dict set members [$cell getName] 1
                    lappend next $cell
                    incr added
                }
            }
        }
        set front $next
    }
    return $added
}

# Slices: their registers are held to their end of the corridor, and so is the logic that feeds
# only them. Left outside, that logic stood in one row along the region's edge, where global
# routing overflowed.
foreach {unit end} $fp(slices) {
    if {$end eq "south"} {
        set bottom $core_y
    } else {
        set bottom [expr {$core_top - $fp(slice_height)}]
    }
    set region [odb::dbRegion_create $block $unit]
    odb::dbBox_create $region [expr {round($core_x * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round(($core_x + $fp(corridor)) * $dbu)}] [expr {round(($bottom + $fp(slice_height)) * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $unit]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]]} {
            $group addInst $inst
            $region addInst $inst
            incr count
        }
    }
    set logic [add_fanin_logic $group $region]
    utl::info FLW 8 "$count registers and $logic logic cells of $unit held to the $end end of the corridor"
}

# taps, with rows cut around the macros
tapcell -distance $fp(tap_distance) -tapcell_master $kit(tap_cell) -halo_width_x 1.0 -halo_width_y 1.0

# pins by group: find the ports of each group by pattern, then give the group its stretch of edge
set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set placed {}
set centre_x [expr {$die_width / 2.0}]
foreach {group edge anchor patterns} $pins(groups) {
    set names {}
    foreach pattern $patterns {
        foreach name $ports {
            if {[string match $pattern $name] && $name ni $placed} {
                lappend names $name
            }
        }
    }
    if {![llength $names]} {
        utl::error FLW 5 "pin group $group matches no port"
    }
    lappend placed {*}$names
    set length [expr {[llength $names] * $pins(pitch) + 10.0}]
    switch $anchor {
        centre {
            set begin [expr {$centre_x - $length / 2.0}]
            set centre_end($edge) [expr {$begin + $length}]
        }
        west_end {
            set begin [expr {$core_x + $pins(west_end_inset)}]
        }
        east_of_centre {
            set begin [expr {$centre_end($edge) + $pins(east_gap)}]
        }
        middle {
            set begin [expr {$die_height / 2.0 - $length / 2.0}]
        }
    }
    set end [expr {$begin + $length}]
    if {$anchor eq "west_end"} {
        # the pass-through pins stay within the corridor, at the least pitch if need be
        set end [expr {min($end, $core_x + $fp(corridor))}]
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $begin $end]
    utl::info FLW 6 [format "pins %-10s %3d on %s %.1f-%.1f um" $group [llength $names] $edge $begin $end]
}
set left_over [lmap name $ports {expr {$name in $placed ? [continue] : $name}}]
if {[llength $left_over]} {
    utl::error FLW 7 "ports in no pin group: $left_over"
}
place_pins -hor_layers $pins(layer_horizontal) -ver_layers $pins(layer_vertical)

save_stage
