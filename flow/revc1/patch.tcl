# Revision C1: the write channel's reset mend wired from the spare cells of one cluster. It runs on
# revision C's routed database and, in CI, on its placed one. On the grade's synthesized netlist
# (ECO_NETLIST), which has no spares, it adds the same gates as new cells instead, for the netlist
# that the layout is proved equal to.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_views
if {[info exists ::env(ECO_NETLIST)]} {
    read_verilog $::env(ECO_NETLIST)
    link_design $::env(TOP)
} else {
    read_db $::env(ECO_DB)
}
set block [ord::get_db_block]
set new_cells [info exists ::env(ECO_NETLIST)]

proc find_one_inst {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 400 "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# design nets and the instances around them
set nets {}
set near {}
dict for {name where} $revc1(nets) {
    lassign $where pattern pin
    set inst [find_one_inst $block $pattern]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 401 "[$inst getName]/$pin is on no net"
    }
    dict set nets $name [$iterm getNet]
    lappend near $inst
}

# a port's output buffer: the only driver of the port's net
proc port_driver {block port} {
    set net [[$block findBTerm $port] getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        utl::error FLW 402 "$port has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# free spares by cluster: every input still on the cluster's tie net
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp "^$spare(prefix)(c\[0-9\]+)_" [$inst getName] -> cluster]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match *_tie [[$iterm getNet] getName]])} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend clusters $cluster $inst
    }
}

# The cluster nearest the touched instances that holds every gate's kind, or new cells
set x 0
set y 0
foreach inst $near {
    lassign [centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x / [llength $near]}]
    set y [expr {$y + $inst_y / [llength $near]}]
}
set best {}
dict for {cluster spares} $clusters {
    set masters [lmap inst $spares {[$inst getMaster] getName}]
    set fits 1
    foreach {gate master inputs} $revc1(gates) {
        set index [lsearch -exact $masters $master]
        if {$index < 0} {
            set fits 0
            break
        }
        set masters [lreplace $masters $index $index]
    }
    if {!$fits} continue
    lassign [centre [lindex $spares 0]] cluster_x cluster_y
    set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $cluster $distance]
    }
}
if {$new_cells} {
    set free {}
    foreach {gate master inputs} $revc1(gates) {
        lappend free [odb::dbInst_create $block [[ord::get_db] findMaster $master] $revc1(net_prefix)${gate}_cell]
    }
    utl::info FLW 405 "[llength $free] new cells"
} elseif {$best eq ""} {
    utl::error FLW 403 "no cluster holds every spare that the change needs"
} else {
    lassign $best cluster distance
    set free [dict get $clusters $cluster]
    utl::info FLW 404 "cluster $cluster, [format %.1f [expr {$distance / double([$block getDefUnits])}]] um from the touched cells"
}

# gates
set changed {}
set used {}
set log [open $::env(ECO_OUT).txt w]
foreach {gate master inputs} $revc1(gates) {
    set index [lsearch -exact [lmap inst $free {[$inst getMaster] getName}] $master]
    set cell [lindex $free $index]
    set free [lreplace $free $index $index]
    lappend used [$cell getName]
    set tie NULL
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set tie [$iterm getNet]
        }
    }
    $cell setDoNotTouch 0
    if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
        dict set changed [$tie getName] 1
    }
    foreach {pin source} $inputs {
        set net [dict get $nets $source]
        set iterm [$cell findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        dict set changed [$net getName] 1
    }
    set output [odb::dbNet_create $block $revc1(net_prefix)$gate]
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    dict set nets $gate $output
    dict set changed [$output getName] 1
    $cell setDoNotTouch 1
    if {$tie ne "NULL"} {
        $tie setDoNotTouch 1
    }
    puts $log "gate $gate [$cell getName] $master $inputs"
}

# loads moved to the gates' outputs
foreach {gate move} $revc1(moves) {
    lassign $move kind name
    set target [dict get $nets $gate]
    if {$kind eq "net"} {
        set source [dict get $nets $name]
        set loads {}
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $used} {
                lappend loads $iterm
            }
        }
    } else {
        set buffer [port_driver $block $name]
        set loads {}
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set source [[lindex $loads 0] getNet]
        # Without an output buffer (a synthesized netlist) the port itself moves.
        if {![regexp {__(buf|clkbuf)_} [[$buffer getMaster] getName]]} {
            set bterm [$block findBTerm $name]
            set source [$bterm getNet]
            $bterm disconnect
            $bterm connect $target
            puts $log "move port $name [$source getName] -> [$target getName]"
            set loads {}
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $target
        puts $log "move [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$source getName] -> [$target getName]"
    }
    dict set changed [$source getName] 1
}
close $log

# The wires of every touched net go; the router draws them again.
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set file [open $::env(ECO_OUT).nets w]
puts $file [join [dict keys $changed] "\n"]
close $file

write_verilog $::env(ECO_OUT).v
if {!$new_cells} {
    write_def $::env(ECO_OUT).def
    write_db $::env(ECO_OUT).odb
}
