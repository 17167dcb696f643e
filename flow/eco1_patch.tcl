# Functional ECO 1: the patch's cones, flops, clocks and scan links on the released layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
source [file join [file dirname [info script]] eco1_hold.tcl]
set ::clock_tree_built 1
load_stage $corners(flow)
set_propagated_clock [all_clocks]
dont_use_cells
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
source $::env(ECO1_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# where a net is driven: its driving cell, or its input port
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_of_net {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Buffers that repair put on a net carry the same signal. Hold buffers and delay cells are left
# out, so that new logic never starts behind a delay meant for one path.
proc plain_buffer {inst} {
    expr {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
          && ![string match *hold* [$inst getName]]}
}

proc equivalent_nets {net} {
    set found [list $net]
    set front [list $net]
    for {set level 0} {$level < $::eco1(buffer_depth) && [llength $front]} {incr level} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal] || ![plain_buffer [$iterm getInst]]} continue
                set out [[output_of [$iterm getInst]] getNet]
                if {$out ne "NULL" && $out ni $found} {
                    lappend found $out
                    lappend next $out
                }
            }
        }
        set front $next
    }
    return $found
}

proc nearest_net {net point} {
    set best $net
    set best_distance ""
    foreach candidate [equivalent_nets $net] {
        set source [driver_point $candidate]
        if {![llength $source]} continue
        set gap [distance $source $point]
        if {$best_distance eq "" || $gap < $best_distance} {
            set best $candidate
            set best_distance $gap
        }
    }
    return $best
}

# The net a reference of the patch stands for: a net of the patch, or the output of a register,
# gate or macro, or a port, of the layout. Constants get a tie cell of their own.
proc reference_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                utl::error FLW 201 "no port $name"
            }
            set net [$bterm getNet]
        }
        register - cell - macro {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                utl::error FLW 202 "no pin $name/$pin in the layout"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        default {
            utl::error FLW 203 "unknown reference $reference"
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 204 "$reference is on no net"
    }
    return $net
}

set ties 0
proc tie_net {value point} {
    global block db kit ties
    set name eco1_tie_$ties
    incr ties
    set inst [odb::dbInst_create $block [$db findMaster $kit(tie_cell)] $name]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$inst findITerm [expr {$value ? "HI" : "LO"}]] connect $net
    return $net
}

proc connect_reference {iterm reference point} {
    if {[lindex $reference 0] eq "constant"} {
        set net [tie_net [lindex $reference 1] $point]
    } elseif {[lindex $reference 0] eq "net"} {
        set net [reference_net $reference]
    } else {
        set net [nearest_net [reference_net $reference] $point]
    }
    $iterm connect $net
    touch $net
    return $net
}

# nets whose pins change, routed again at the end
set touched {}
proc touch {net} {
    global touched
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
    }
}

# Clock nets of the tree that gain pins keep their wire, which the routing step extends to them.
set extended {}
proc extend {net} {
    global extended
    dict set extended [$net getName] 1
}

proc clock_flop {iterm} {
    set inst [$iterm getInst]
    expr {[$inst findITerm GATE] eq "NULL" && ![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"}
}

# leaf nets of a clock tree, whose loads are flops and no clock gate, each with its flops
proc clock_leaves {root} {
    set leaves {}
    set front [list $root]
    set seen [list $root]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set flops {}
            set gates 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[clock_flop $iterm]} {
                    lappend flops $inst
                } elseif {[$inst findITerm GATE] ne "NULL"} {
                    incr gates
                } elseif {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
                    set out [[output_of $inst] getNet]
                    if {$out ne "NULL" && $out ni $seen} {
                        lappend seen $out
                        lappend next $out
                    }
                }
            }
            if {[llength $flops] && !$gates} {
                dict set leaves [$net getName] $flops
            }
        }
        set front $next
    }
    return $leaves
}

proc clock_root {clock} {
    global block
    lassign $clock kind name pin
    if {$kind eq "port"} {
        return [[$block findBTerm $name] getNet]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        utl::error FLW 220 "no clock gate output $name/$pin in the layout"
    }
    return [[$inst findITerm $pin] getNet]
}

# the clock port behind a clock net, through the tree's cells and clock gates
proc clock_port {net} {
    for {set level 0} {$level < 64} {incr level} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [output_of_net $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} break
    }
    return ""
}

# cells between a clock port and a net of its tree
proc clock_depth {net} {
    set depth 0
    while {![llength [$net getBTerms]] && $depth < 64} {
        set driver [output_of_net $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set net [[$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
        incr depth
    }
    return $depth
}

# The nets of a clock tree below a net, each with its depth in cells from the port, the clock's
# mean arrival at its driver, the latest mean arrival at a flop anywhere below it, at the slow
# corner, and whether a clock gate lies on its way. Returns that latest arrival.
proc tree_nets {net port depth tree_name {behind_gate 0}} {
    upvar 1 $tree_name tree
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[clock_flop $iterm]} {
            set arrival [clock_pin_arrival [get_pins [$inst getName]/CLK] $port slow]
            if {[llength $arrival]} {
                set latest [expr {max($latest, ([lindex $arrival 0] + [lindex $arrival 1]) / 2.0)}]
            }
            continue
        }
        set out [output_of $inst]
        if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
        set gate [expr {[$inst findITerm GATE] ne "NULL"}]
        if {$gate || [regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
            set below [tree_nets [$out getNet] $port [expr {$depth + 1}] tree [expr {$behind_gate || $gate}]]
            set latest [expr {max($latest, $below)}]
        }
    }
    set driver [output_of_net $net]
    if {$driver ne "NULL"} {
        set arrival [clock_pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $port slow]
        set mean [expr {[llength $arrival] ? ([lindex $arrival 0] + [lindex $arrival 1]) / 2.0 : ""}]
        set gated [expr {$behind_gate || [[$driver getInst] findITerm GATE] ne "NULL"}]
        dict set tree [$net getName] [list $depth $mean $latest $gated]
    }
    return $latest
}

# the latest mean of early and late arrival at a group of flops, at the slow corner
proc leaf_latency {flops clock} {
    set latest ""
    foreach inst $flops {
        set arrival [clock_pin_arrival [get_pins [$inst getName]/CLK] $clock slow]
        if {[llength $arrival]} {
            set mid [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
            if {$latest eq "" || $mid > $latest} {
                set latest $mid
            }
        }
    }
    return $latest
}

# Clock arrivals on the tree come from the released layout, as sign-off extracts it, before any
# change.
foreach corner $corners(flow) {
    read_spef -corner $corner $::env(ECO1_SPEF)_$corner.spef
}
set by_root {}
foreach entry $eco_registers {
    lassign $entry name master clock_pin clock
    dict lappend by_root $clock $name
}
set leaves_of {}
set tree_of {}
dict for {clock names} $by_root {
    set root [clock_root $clock]
    set port [clock_port $root]
    set leaves {}
    dict for {leaf flops} [clock_leaves $root] {
        set loads [llength [lmap iterm [[$block findNet $leaf] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        dict set leaves $leaf [list $loads [leaf_latency $flops $port]]
    }
    dict set leaves_of $clock $leaves
    set tree {}
    tree_nets $root $port 0 tree
    dict set tree_of $clock $tree
}

# Clock nets above the latest flops of release 1.0 are marked for the routing steps, which clear
# the tracks beside them of every signal wire.
set port_trees {}
dict for {clock tree} $tree_of {
    if {[lindex $clock 0] eq "port"} {
        dict set port_trees [lindex $clock 1] $tree
    }
}
set cleared_nets 0
foreach port {clk_core clk_cfg} {
    if {![dict exists $port_trees $port]} {
        set tree {}
        tree_nets [[$block findBTerm $port] getNet] $port 0 tree
        dict set port_trees $port $tree
    }
    dict for {name entry} [dict get $port_trees $port] {
        if {[lindex $entry 2] >= $eco1(clear_latency)} {
            odb::dbIntProperty_create [$block findNet $name] eco1_clear 1
            incr cleared_nets
        }
    }
}
utl::info FLW 238 "$cleared_nets clock nets above flops that see the clock after $eco1(clear_latency) ns get clear tracks"

remove_fillers
global_route -start_incremental

# nets and cells of the cones, and the new flops as scan flops
set created {}
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 205 "the layout already has a net $name"
    }
    odb::dbNet_create $block $name
}
set fanin {}
foreach entry [concat $eco_cells $eco_registers] {
    if {[llength $entry] == 3} {
        lassign $entry name master_name connections
    } else {
        lassign $entry name master_name clock_pin clock connections
        set twin [scan_twin $master_name]
        if {$twin eq ""} {
            utl::error FLW 206 "$name: $master_name has no scan twin"
        }
        set master_name $twin
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        utl::error FLW 207 "$name: no master $master_name, or the name is taken"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend created $inst
    foreach {pin reference} [join $connections] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 208 "$name: $master_name has no pin $pin"
        }
        if {[$iterm isOutputSignal]} {
            $iterm connect [reference_net $reference]
        } else {
            dict lappend fanin $name $pin $reference
        }
    }
}
utl::info FLW 210 "[llength $eco_cells] cone cells and [llength $eco_registers] flops created"

# Start places: what each new cell connects to in the layout holds it, and the new cells pull on
# one another, over a number of averaging rounds.
set anchors {}
set neighbours {}
set driver_of {}
foreach inst $created {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set driver_of [[$iterm getNet] getName] [$inst getName]
        }
    }
}
proc pull {name reference point} {
    global anchors neighbours driver_of
    if {[lindex $reference 0] eq "constant"} {
        return
    }
    set net [reference_net $reference]
    if {[dict exists $driver_of [$net getName]]} {
        set other [dict get $driver_of [$net getName]]
        if {$name ne ""} {
            dict lappend neighbours $name $other
            dict lappend neighbours $other $name
        } elseif {[llength $point]} {
            dict lappend anchors $other $point
        }
    } elseif {$name ne ""} {
        set source [driver_point $net]
        if {[llength $source]} {
            dict lappend anchors $name $source
        }
    }
}
dict for {name list} $fanin {
    foreach {pin reference} $list {
        pull $name $reference {}
    }
}
foreach entry $eco_sinks {
    lassign $entry inst_name pin reference
    pull "" $reference [centre [$block findInst $inst_name]]
}
foreach entry $eco_outputs {
    lassign $entry port reference
    pull "" $reference [driver_point [[$block findBTerm $port] getNet]]
}

set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set start {}
foreach inst $created {
    set name [$inst getName]
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : [list $middle]}]
    dict set start $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
                               [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
}
for {set round 0} {$round < $eco1(place_rounds)} {incr round} {
    foreach inst $created {
        set name [$inst getName]
        set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
        if {[dict exists $neighbours $name]} {
            foreach other [dict get $neighbours $name] {
                lappend points [dict get $start $other]
            }
        }
        if {![llength $points]} continue
        dict set start $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
                                   [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
    }
}
foreach inst $created {
    lassign [dict get $start [$inst getName]] x y
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] \
        [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# inputs of the new cells, each from the nearest net that carries its signal
dict for {name list} $fanin {
    set inst [$block findInst $name]
    foreach {pin reference} $list {
        connect_reference [$inst findITerm $pin] $reference [centre $inst]
    }
}

# Pins whose logic changed take the new cones. A pin that already sits on the signal is left.
set loosened {}
set reconnected 0
foreach entry $eco_sinks {
    lassign $entry inst_name pin reference
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        utl::error FLW 211 "no pin $inst_name/$pin in the layout"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && [lindex $reference 0] ni {net constant}
            && $old in [equivalent_nets [reference_net $reference]]} {
        continue
    }
    $iterm disconnect
    if {$old ne "NULL"} {
        lappend loosened $old
        touch $old
    }
    connect_reference $iterm $reference [centre $inst]
    incr reconnected
}
foreach entry $eco_outputs {
    lassign $entry port reference
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    set driver [output_of_net $old]
    if {$driver ne "NULL" && [regexp {^sky130_fd_sc_hd__buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
        lappend loosened [$iterm getNet]
        touch [$iterm getNet]
        $iterm disconnect
        connect_reference $iterm $reference [centre [$driver getInst]]
    } else {
        lappend loosened $old
        touch $old
        $bterm disconnect
        $bterm connect [reference_net $reference]
        touch [reference_net $reference]
    }
    incr reconnected
}
utl::info FLW 212 "$reconnected pins and outputs took new cones, [expr {[llength $eco_sinks] + [llength $eco_outputs] - $reconnected}] already sat on their signal"

# Chains as stitched, from each scan_out back to its scan_in, through buffers and inverters.
proc trace_chains {} {
    global block scan
    set chains {}
    foreach {clock numbers} $scan(chains) {
        foreach chain $numbers {
            set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
            set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set flops {}
            while {$net ne $start} {
                set driver [output_of_net $net]
                if {$driver eq "NULL"} {
                    utl::error FLW 213 "chain $chain breaks off at net [$net getName]"
                }
                set inst [$driver getInst]
                if {[$inst findITerm SCD] ne "NULL"} {
                    lappend flops $inst
                    set net [[$inst findITerm SCD] getNet]
                } elseif {[regexp {__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate4sd[123]|dlymetal6s[246]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
                    set net [[$inst findITerm A] getNet]
                } else {
                    utl::error FLW 214 "chain $chain runs through [$inst getName]"
                }
                if {$net eq "NULL"} {
                    utl::error FLW 219 "chain $chain breaks off at [$inst getName]"
                }
            }
            dict set chains $chain [list $clock [lreverse $flops]]
        }
    }
    return $chains
}

# Removed flops leave their chain: the link behind each takes the link before it.
set chains [trace_chains]
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 215 "no flop $name to remove"
    }
    set scan_input [[$inst findITerm SCD] getNet]
    set follower ""
    dict for {chain entry} $chains {
        set flops [lindex $entry 1]
        set index [lsearch -exact $flops $inst]
        if {$index >= 0} {
            set follower [expr {$index + 1 < [llength $flops] ? [lindex $flops [expr {$index + 1}]] : "port $chain"}]
            dict set chains $chain [list [lindex $entry 0] [lreplace $flops $index $index]]
        }
    }
    if {[string match "port *" $follower]} {
        set bterm [$block findBTerm "scan_out\[[lindex $follower 1]\]"]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $scan_input
    } elseif {$follower ne ""} {
        set iterm [$follower findITerm SCD]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $scan_input
    }
    if {$follower ne ""} {
        lappend loosened $old
        touch $old
        touch $scan_input
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        touch $net
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCE SCD}} {
            lappend loosened $net
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![string match *diode* [[[$load getInst] getMaster] getName]]} {
                    utl::error FLW 216 "$name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
        }
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
}

# Gates left driving nothing go, and then the gates behind them. Flops, clock gates, macros and
# the clock tree are never taken. Antenna diodes go with their net.
proc dead_net {net} {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# the nets of the clock trees, from the clock ports through buffers, inverters and clock gates
set clock_network {}
set front {}
foreach port {clk_core clk_cfg clk_rx clk_fab} {
    lappend front [[$block findBTerm $port] getNet]
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {[dict exists $clock_network [$net getName]]} continue
        dict set clock_network [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [$inst findITerm SCD] ne "NULL" || [[$inst getMaster] isBlock]} continue
            set out [output_of $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
            }
        }
    }
    set front $next
}

set removed {}
set loosened [lsort -unique [lmap net $loosened {$net getName}]]
while {[llength $loosened]} {
    set net [$block findNet [lindex $loosened end]]
    set loosened [lrange $loosened 0 end-1]
    if {$net eq "NULL" || ![dead_net $net]} continue
    set driver [output_of_net $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"
            || [dict exists $clock_network [$net getName]]} continue
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $other
        } else {
            lappend inputs [$other getName]
        }
    }
    if {[llength [lmap other $outputs {expr {[dead_net $other] ? [continue] : $other}}]]} continue
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach other $outputs {
        foreach iterm [$other getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        dict unset touched [$other getName]
        odb::dbNet_destroy $other
    }
    foreach name $inputs {
        set other [$block findNet $name]
        if {$other ne "NULL"} {
            touch $other
            lappend loosened $name
        }
    }
}
utl::info FLW 217 "[llength $eco_removed] flops and [llength $removed] gates that drove nothing removed"

# Only the new cells move. The others are locked while the placer spreads the new ones from their
# start places over the room around them, and while they are legalized.
set moving {}
foreach inst $created {
    dict set moving [$inst getName] 1
}
foreach inst [instances_of $kit(tie_cell)] {
    if {[string match eco1_tie_* [$inst getName]]} {
        dict set moving [$inst getName] 1
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_placement -incremental -routability_driven -density $eco1(place_density) -random_seed $place(seed)
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set shift 0
foreach inst $created {
    lassign [dict get $start [$inst getName]] x y
    set shift [expr {max($shift, [distance [list $x $y] [centre $inst]])}]
}
utl::info FLW 218 [format "%d cells placed, %.1f um at most from their start" [dict size $moving] [expr {double($shift) / $dbu}]]
check_placement -verbose

# New flops hang on leaf nets of their clock, nearest first, while a leaf stays within its share
# of new loads and the cluster size, and only where its flops see the clock well below the
# insertion limit. The rest get a subtree of their own: leaf buffers for up to a cluster of flops,
# and above them buffers for up to a few buffers each, behind a stub buffer. The stub hangs on the
# nearest net of the tree whose arrival, with a stage delay for each new level, comes within a
# tolerance under the flops' mean latency, where that adds no cell to the deepest path and the
# flops below the net stay under the limit. A subtree that finds no such net hangs its parts
# separately.
proc bisect {names points limit {span 0}} {
    global dbu
    set xs [lmap name $names {lindex [dict get $points $name] 0}]
    set ys [lmap name $names {lindex [dict get $points $name] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $names] == 1 || ([llength $names] <= $limit && ($span == 0 || $width + $height <= $span * $dbu))} {
        return [list $names]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index 1 [lmap name $names {
        list $name [lindex [dict get $points $name] $axis]
    }]] {lindex $entry 0}]
    set groups [expr {max(2, int(ceil([llength $sorted] / double($limit))))}]
    set half [expr {round([llength $sorted] * ($groups / 2) / double($groups))}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $points $limit $span] \
           [bisect [lrange $sorted $half end] $points $limit $span]
}

proc mean_point {points} {
    list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
         [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
}

# A subtree over groups of flops: each node is {height point children}, a leaf node's children
# being flop names.
proc subtree {nodes} {
    global eco1
    while {[llength $nodes] > 1} {
        set points {}
        set index 0
        foreach node $nodes {
            dict set points $index [lindex $node 1]
            incr index
        }
        set parents {}
        foreach group [bisect [dict keys $points] $points $eco1(branch_fanout)] {
            set children [lmap index $group {lindex $nodes $index}]
            set height [expr {1 + [tcl::mathfunc::max {*}[lmap child $children {lindex $child 0}]]}]
            lappend parents [list $height [mean_point [lmap child $children {lindex $child 1}]] $children]
        }
        if {[llength $parents] == [llength $nodes]} break
        set nodes $parents
    }
    return $nodes
}

set clock_cells 0
proc clock_buffer {input point} {
    global block db clock_cells created cts
    set buffer [odb::dbInst_create $block [$db findMaster $cts(root_cell)] eco1_clkbuf_$clock_cells]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block eco1_clknet_$clock_cells]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    extend $input
    touch $net
    lappend created $buffer
    incr clock_cells
    return $net
}

proc build_subtree {node net} {
    global block assigned
    lassign $node height point children
    set out [clock_buffer $net $point]
    if {$height == 1} {
        foreach name $children {
            [[$block findInst $name] findITerm CLK] connect $out
            dict set assigned $name [$out getName]
        }
    } else {
        foreach child $children {
            build_subtree $child $out
        }
    }
}

proc hang_subtree {node tree clock} {
    global block dbu eco1 grafts target deepest stage
    lassign $node height point children
    set best ""
    dict for {name entry} $tree {
        lassign $entry depth arrival latest gated
        if {$gated || $arrival eq ""} continue
        if {$depth + $height + 1 > $deepest} continue
        set estimate [expr {$arrival + ($height + 1) * $stage}]
        if {$latest > $eco1(latency_ceiling) || $estimate > $target || $estimate < $target - $eco1(latency_tolerance)} continue
        if {[dict exists $grafts $name] && [dict get $grafts $name] >= $eco1(graft_extra)} continue
        set gap [distance $point [driver_point [$block findNet $name]]]
        if {$gap > $eco1(graft_reach) * $dbu} continue
        if {$best eq "" || $gap < $best_gap} {
            set best $name
            set best_gap $gap
        }
    }
    if {$best ne ""} {
        # A stub buffer beside the net's driver takes the subtree, so that the tree above sees one
        # pin more and no new wire.
        dict incr grafts $best
        set net [$block findNet $best]
        build_subtree $node [clock_buffer $net [driver_point $net]]
        lassign [dict get $tree $best] depth arrival
        set flops [llength [flops_of $node]]
        utl::info FLW 224 [format "%d flops on %d new levels below %s (depth %d, %.3f ns)" $flops [expr {$height + 1}] \
            $best $depth $arrival]
        return
    }
    if {$height == 1} {
        utl::error FLW 222 "[llength $children] new flops on $clock find no net of the tree to hang on"
    }
    foreach child $children {
        hang_subtree $child $tree $clock
    }
}

proc flops_of {node} {
    lassign $node height point children
    if {$height == 1} {
        return $children
    }
    concat {*}[lmap child $children {flops_of $child}]
}

set assigned {}
set grown {}
set grafts {}
dict for {clock names} $by_root {
    set leaves [dict get $leaves_of $clock]
    set tree [dict get $tree_of $clock]
    set open {}
    set latencies {}
    dict for {leaf record} $leaves {
        lassign $record loads latency
        if {$latency eq ""} continue
        lappend latencies $latency
        if {$latency <= $eco1(latency_ceiling)} {
            dict set open $leaf [expr {min($eco1(leaf_extra), $eco1(leaf_loads) - $loads)}]
        }
    }
    set pairs {}
    foreach name $names {
        set point [centre [$block findInst $name]]
        dict for {leaf room} $open {
            set gap [distance $point [driver_point [$block findNet $leaf]]]
            if {$room > 0 && $gap <= $eco1(leaf_reach) * $dbu} {
                lappend pairs [list $gap $name $leaf]
            }
        }
    }
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair gap name leaf
        if {[dict exists $assigned $name] || [dict get $open $leaf] <= 0} continue
        [[$block findInst $name] findITerm CLK] connect [$block findNet $leaf]
        extend [$block findNet $leaf]
        dict set assigned $name $leaf
        dict incr open $leaf -1
        dict incr grown $leaf
    }

    # The target is the mean latency of the tree's flop leaves. A level costs the mean delay of a
    # stage between two buffers of the tree ahead of its clock gates.
    set rest [lmap name $names {expr {[dict exists $assigned $name] ? [continue] : $name}}]
    if {![llength $rest]} continue
    set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set deepest [tcl::mathfunc::max {*}[lmap leaf [dict keys $leaves] {lindex [dict get $tree $leaf] 0}]]
    set steps {}
    dict for {name entry} $tree {
        lassign $entry depth arrival latest gated
        if {$gated || $arrival eq ""} continue
        set driver [[output_of_net [$block findNet $name]] getInst]
        set input [[$driver findITerm A] getNet]
        if {[dict exists $tree [$input getName]]
                && [llength [lmap iterm [[$block findNet $name] getITerms] {expr {[clock_flop $iterm] ? 1 : [continue]}}]] == 0} {
            set before [lindex [dict get $tree [$input getName]] 1]
            if {$before ne ""} {
                lappend steps [expr {$arrival - $before}]
            }
        }
    }
    set stage [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    utl::info FLW 236 [format "%s: flop leaves at depth %d, mean latency %.3f ns, %.3f ns a stage" \
        [lindex $clock 1] $deepest $target $stage]
    set points {}
    foreach name $rest {
        dict set points $name [centre [$block findInst $name]]
    }
    set nodes [lmap group [bisect $rest $points $eco1(new_leaf_loads) $eco1(leaf_span)] {
        list 1 [mean_point [lmap name $group {dict get $points $name}]] $group
    }]
    foreach node [subtree $nodes] {
        hang_subtree $node $tree $clock
    }
    utl::info FLW 223 "[llength $names] new flops on [lindex $clock 1]: [tcl::mathop::+ 0 {*}[dict values $grown]] on [dict size $grown] leaves of the tree, [llength $rest] on $clock_cells new clock buffers"
}

# no new flop sees more cells on its clock path than the deepest leaf of the tree had
dict for {clock names} $by_root {
    set deepest [tcl::mathfunc::max {*}[lmap leaf [dict keys [dict get $leaves_of $clock]] {clock_depth [$block findNet $leaf]}]]
    set depths [lmap name $names {clock_depth [[[$block findInst $name] findITerm CLK] getNet]}]
    utl::info FLW 226 [format "%s: new flops %d to %d cells from the port, the tree's flop leaves at most %d" \
        [lindex $clock 1] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $deepest]
    if {[tcl::mathfunc::max {*}$depths] > $deepest} {
        utl::error FLW 227 "a new flop on [lindex $clock 1] is deeper in the tree than any flop was"
    }
}
dict for {leaf extra} $grown {
    set loads [llength [lmap iterm [[$block findNet $leaf] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    utl::info FLW 225 [format "%s: %d loads, %d of them new" $leaf $loads $extra]
}

# the new leaf buffers are legalized with every other cell locked
if {$clock_cells} {
    foreach inst [$block getInsts] {
        if {![string match eco1_clkbuf_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

# The new cells were placed without regard to the released wiring, and the routing step holds
# the clock nets' wires where they are. Cells whose met1 or pins those wires would touch move off
# them.
set new_ties [lmap inst [instances_of $kit(tie_cell)] {expr {[string match eco1_tie_* [$inst getName]] ? $inst : [continue]}}]
set cleared [clear_clock_wires [concat $created $new_ties]]
utl::info FLW 237 "[llength $cleared] new cells moved off the clock wiring"
check_placement -verbose

# Each new flop joins a chain of its clock just ahead of the nearest flop on it, so that no chain
# ends anywhere new. The flop takes that flop's scan input and enable, and hands it its own output.
set domain_chains {}
foreach {clock numbers} $scan(chains) {
    dict set domain_chains $clock $numbers
}
set bin [expr {50 * $dbu}]
set chain_of {}
set bins {}
dict for {chain entry} $chains {
    foreach inst [lindex $entry 1] {
        dict set chain_of $inst $chain
        lassign [centre $inst] x y
        dict lappend bins [list [lindex $entry 0] [expr {$x / $bin}] [expr {$y / $bin}]] $inst
    }
}
set inserted {}
foreach entry $eco_registers {
    lassign $entry name master clock_pin clock
    set inst [$block findInst $name]
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_chains $port]} {
        utl::error FLW 230 "$name: its clock $port has no scan chain"
    }
    lassign [centre $inst] x y
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    set best ""
    for {set ring 0} {$best eq "" && $ring < 64} {incr ring} {
        set best_gap ""
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins [list $port $i $j]]} continue
                foreach other [dict get $bins [list $port $i $j]] {
                    set gap [distance [list $x $y] [centre $other]]
                    if {$best_gap eq "" || $gap < $best_gap} {
                        set best $other
                        set best_gap $gap
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 231 "$name finds no flop of a $port chain"
    }
    set scan_input [[$best findITerm SCD] getNet]
    set enable [[$best findITerm SCE] getNet]
    set output [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $scan_input
    [$inst findITerm SCE] connect $enable
    [$best findITerm SCD] disconnect
    [$best findITerm SCD] connect $output
    foreach net [list $scan_input $enable $output] {
        touch $net
    }
    set chain [dict get $chain_of $best]
    lassign [dict get $chains $chain] clock flops
    set index [lsearch -exact $flops $best]
    dict set chains $chain [list $clock [linsert $flops $index $inst]]
    dict set chain_of $inst $chain
    dict lappend inserted $chain $name
}

# The stitch report of the patched layout, traced anew and held against the chains as patched.
set traced [trace_chains]
set chain_lines {}
dict for {chain entry} $traced {
    lassign $entry clock flops
    if {[lmap inst $flops {$inst getName}] ne [lmap inst [lindex [dict get $chains $chain] 1] {$inst getName}]} {
        utl::error FLW 232 "chain $chain does not run as patched"
    }
    set added [expr {[dict exists $inserted $chain] ? [llength [dict get $inserted $chain]] : 0}]
    utl::info FLW 26 [format "chain %d on %s: %d flops, ends at %s" $chain $clock [llength $flops] \
        [[lindex $flops end] getName]]
    lappend chain_lines [format "chain %d on %-8s %5d flops, %3d new" $chain $clock [llength $flops] $added]
}
global_connect

# the wires of every net whose pins changed are routed again
set rerouted 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 234 "[llength $created] cells and $ties tie cells added, [llength $removed] gates and [llength $eco_removed] flops removed, $rerouted nets routed again"

# The global router drops the wire of every net whose pins changed, so the extended clock nets
# keep theirs aside meanwhile.
set kept {}
dict for {name value} $extended {
    set net [$block findNet $name]
    if {[dict exists $touched $name] || $net eq "NULL" || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    $wire detach
    lappend kept $net $wire
}
global_route -end_incremental
foreach {net wire} $kept {
    $wire attach $net
}

file mkdir $::env(FLOW_DIR)/reports
set file [open $::env(FLOW_DIR)/reports/patch.txt w]
puts $file [join [list \
    [format "%-34s %6d" "cone cells added" [llength $eco_cells]] \
    [format "%-34s %6d" "flops added" [llength $eco_registers]] \
    [format "%-34s %6d" "clock buffers added" $clock_cells] \
    [format "%-34s %6d" "tie cells added" $ties] \
    [format "%-34s %6d" "gates removed" [llength $removed]] \
    [format "%-34s %6d" "flops removed" [llength $eco_removed]] \
    [format "%-34s %6d" "pins and outputs on new cones" $reconnected] \
    [format "%-34s %6d" "nets routed again" $rerouted] \
    [format "%-34s %6d" "clock nets extended to new pins" [expr {[llength $kept] / 2}]] \
    [format "%-34s %6d" "cells moved off the clock wiring" [llength $cleared]] \
    [format "%-34s %6.1f um" "largest move from start place" [expr {double($shift) / $dbu}]] \
    {*}$chain_lines] "\n"]
close $file

# The layout keeps a bracket in a cell's or net's own name escaped, as the released cells have it
# from the netlist; the patch names its cells and nets without the escape. Left so, DEF reads
# such a name as a bus bit, and extraction and the netlist then name the cell apart.
proc layout_name {name} {
    if {[string first "\\" $name] >= 0} {
        return $name
    }
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}
set renamed 0
foreach inst $created {
    set name [$inst getName]
    if {[layout_name $name] ne $name} {
        if {![$inst rename [layout_name $name]]} {
            utl::error FLW 239 "can't rename the cell $name"
        }
        incr renamed
    }
}
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [layout_name [$net getName]] ne [$net getName]} {
        if {![$net rename [layout_name [$net getName]]]} {
            utl::error FLW 240 "can't rename the net $name"
        }
        incr renamed
    }
}
foreach inst [$block getInsts] {
    if {[regexp {[^\\][\[\]]} [$inst getName]]} {
        utl::error FLW 241 "the cell [$inst getName] keeps an unescaped bracket"
    }
}
foreach net [$block getNets] {
    if {[regexp {[^\\][\[\]]} [$net getName]] && ![llength [$net getBTerms]]} {
        utl::error FLW 242 "the net [$net getName] keeps an unescaped bracket"
    }
}
utl::info FLW 243 "$renamed cell and net names of the patch take the layout's escaped form"

write_verilog $::env(FLOW_OUT).v
save_stage
