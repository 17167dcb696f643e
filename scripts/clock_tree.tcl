# Clock trees of a routed layout: cells, levels, wire and capacitance per clock, and the registers
# that no clock gate covers, by unit

source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
read_corner_views typical
read_db $::env(REPORT_DB)
read_constraints
set_propagated_clock [all_clocks]
set spef $::env(REPORT_SPEF)
if {![file exists $spef]} {
    puts "FAIL no parasitics: $spef"
    exit 1
}
read_spef -corner typical $spef

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gate_pattern {*dlclkp*}
set clocks {clk_core clk_cfg clk_rx clk_fab}

# pin and wire capacitance of a net at the typical corner, in fF
proc net_caps {name} {
    with_output_to_variable text [list report_net -digits 5 $name]
    if {![regexp {Pin capacitance: ([0-9.]+)(?:-[0-9.]+)?} $text -> pin]
        || ![regexp {Wire capacitance: ([0-9.]+)(?:-[0-9.]+)?} $text -> wire]} {
        puts "FAIL no capacitance for $name"
        exit 1
    }
    list [expr {$pin * 1000.0}] [expr {$wire * 1000.0}]
}

proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    expr {double([$wire getLength]) / [[$net getBlock] getDefUnits]}
}

# unit of an instance: the first part of its name, lanes taken together
proc unit_of {name} {
    set first [lindex [split [string map {\\ ""} $name] .] 0]
    regsub {^g_lane\[[0-9]+\]$} $first g_lane first
    if {$first eq $name} {
        return (top)
    }
    return $first
}

# walk each tree from its port, through buffers and gates, down to the registers and macros
set lines {}
lappend lines [format "%-9s %7s %6s %6s %6s %10s %10s %10s %9s %9s %9s" clock buffers gates levels sinks \
    wire_um pin_fF wire_fF ungated free_buf free_fF]
set ungated_by_unit {}
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    set front [list [list [$bterm getNet] 0 0]]
    set buffers {}
    set gates 0
    set levels 0
    set sinks 0
    set ungated 0
    set wire 0.0
    set pin_cap 0.0
    set wire_cap 0.0
    set free_cap 0.0
    set free_buffers 0
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net depth gated
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set wire [expr {$wire + [wire_um $net]}]
            lassign [net_caps [$net getName]] pin_fF wire_fF
            set pin_cap [expr {$pin_cap + $pin_fF}]
            set wire_cap [expr {$wire_cap + $wire_fF}]
            if {!$gated} {
                set free_cap [expr {$free_cap + $pin_fF + $wire_fF}]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set master_name [$master getName]
                set is_gate [string match $gate_pattern $master_name]
                if {[$master isBlock] || ([$master isSequential] && !$is_gate)} {
                    incr sinks
                    set levels [expr {max($levels, $depth)}]
                    if {![$master isBlock] && !$gated} {
                        incr ungated
                        dict incr ungated_by_unit [unit_of [$inst getName]]
                    }
                    continue
                }
                set outputs [lmap out [$inst getITerms] {expr {[$out isOutputSignal] && [$out getNet] ne "NULL" ? $out : [continue]}}]
                if {![llength $outputs]} continue
                if {$is_gate} {
                    incr gates
                } else {
                    dict incr buffers $master_name
                    if {!$gated} {
                        incr free_buffers
                    }
                }
                foreach out $outputs {
                    lappend next [list [$out getNet] [expr {$depth + 1}] [expr {$gated || $is_gate}]]
                }
            }
        }
        set front $next
    }
    set count [tcl::mathop::+ 0 {*}[dict values $buffers]]
    lappend lines [format "%-9s %7d %6d %6d %6d %10.0f %10.1f %10.1f %9d %9d %9.1f" $clock $count $gates $levels $sinks \
        $wire $pin_cap $wire_cap $ungated $free_buffers $free_cap]
    set kinds [lmap {name number} [lsort -stride 2 -index 0 $buffers] {format "%s %d" [string map {sky130_fd_sc_hd__ ""} $name] $number}]
    lappend lines "          cells: [join $kinds {, }]"
}
lappend lines ""
lappend lines "levels: cells between the port and the deepest register, clock gates counted"
lappend lines "free_buf, free_fF: buffers, and pin and wire capacitance, of the nets above every clock gate, which switch each cycle"
lappend lines "registers without a clock gate above them, by unit:"
foreach unit [lsort [dict keys $ungated_by_unit]] {
    lappend lines [format "  %-18s %6d" $unit [dict get $ungated_by_unit $unit]]
}

set out $::env(REPORT_OUT)
file mkdir [file dirname $out]
set file [open $out w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
