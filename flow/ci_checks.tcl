# CI checks on the placed design

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $::env(FLOW_IN)
set_parasitics_model
estimate_parasitics -placement

set failures {}

# The next link of a chain from a net, which is the scan flop whose SCD it drives (through
# buffers and inverters) or the chain's scan_out.
proc chain_step {net chain} {
    if {$net eq "NULL"} {
        return {open {}}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            return {end {}}
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [list flop $inst]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    set found [chain_step [$out getNet] $chain]
                    if {[lindex $found 0] ne "open"} {
                        return $found
                    }
                }
            }
        }
    }
    return {open {}}
}

# check_setup's text without the pins of spare cells, and without a warning that listed only those
proc drop_spare_pins {text prefix} {
    set blocks {{{} {}}}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[string is space [string index $line 0]]} {
            lset blocks end 1 [linsert [lindex $blocks end 1] end [string trim $line]]
        } else {
            lappend blocks [list $line {}]
        }
    }
    set kept {}
    foreach block $blocks {
        lassign $block header pins
        set others [lsearch -all -inline -not -glob $pins $prefix*]
        if {$header ne "" && (![llength $pins] || [llength $others])} {
            lappend kept $header
        }
        lappend kept {*}$others
    }
    return [join $kept "\n"]
}

proc fail {what} {
    global failures
    lappend failures $what
    puts "ci_checks: FAIL $what"
}

# Spare flops (CHECK_SPARES names their prefix) have their clock tied off and stand on no chain,
# so neither check_setup nor the chain check counts them.
set spares ""
if {[info exists ::env(CHECK_SPARES)]} {
    set spares $::env(CHECK_SPARES)
}

# constraints: no name that matches nothing, no open endpoint, in each mode as sign-off reads it
set mode $::env(CHECK_MODE)
with_output_to_variable text [list read_sdc $::env(CHECK_SDC)]
puts $text
foreach line [split $text "\n"] {
    if {[regexp {not found|does nothing|\[ERROR} $line]} {
        fail "$mode constraints: $line"
    }
}
with_output_to_variable text [list check_setup -verbose]
puts $text
if {$spares ne ""} {
    set text [drop_spare_pins $text $spares]
}
if {[string trim $text] ne ""} {
    fail "$mode check_setup is not clean"
}
with_output_to_variable text [list report_checks -unconstrained -path_delay max -format end -group_path_count 20]
if {[regexp {\(unconstrained\)|unconstrained} $text]} {
    puts $text
    fail "$mode has unconstrained paths"
}

if {$mode eq "func"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # macros: placed and fixed, inside the die, on the manufacturing grid, apart from each other
    set grid [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            fail "[$inst getName] leaves the die"
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            fail "[$inst getName] is off the manufacturing grid"
        }
    }
    if {![llength $macros]} {
        fail "no macros"
    }
    foreach a $macros {
        foreach b $macros {
            if {[string compare [$a getName] [$b getName]] >= 0} continue
            set p [$a getBBox]
            set q [$b getBBox]
            if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
                fail "[$a getName] overlaps [$b getName]"
            }
        }
    }

    # placement legality of every instance
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }

    # every supply pin on its net, and each net's grid joined up to its pins
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
                break
            }
        }
    }
    # scan chains: from each scan_in through SCD and Q to its scan_out, one domain each, every
    # scan flop once
    set domain_of {}
    foreach {clock chains} $scan(chains) {
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            dict set domain_of [sta::sta_to_db_inst $cell] $clock
        }
    }
    set seen {}
    foreach {clock chains} $scan(chains) {
        foreach chain $chains {
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set length 0
            set clocks {}
            while {1} {
                lassign [chain_step $net $chain] kind next
                if {$kind eq "end"} break
                if {$kind eq "open"} {
                    fail "chain $chain breaks after $length flops"
                    break
                }
                if {[dict exists $seen $next]} {
                    fail "chain $chain passes [$next getName] twice"
                    break
                }
                dict set seen $next $chain
                if {[dict exists $domain_of $next]} {
                    dict set clocks [dict get $domain_of $next] 1
                }
                incr length
                set net [[$next findITerm Q] getNet]
            }
            if {[dict keys $clocks] ne [list $clock]} {
                fail "chain $chain holds flops of [dict keys $clocks], not $clock alone"
            }
            puts "ci_checks: chain $chain on $clock holds $length flops"
        }
    }
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [dict exists $seen $inst]} continue
        if {$spares ne "" && [string match $spares* [$inst getName]]} {
            incr spare_flops
            continue
        }
        fail "scan flop [$inst getName] is on no chain"
    }
    if {$spares ne ""} {
        puts "ci_checks: $spare_flops spare flops ($spares*) on no chain"
    }

    foreach net [list $pdn(power_net) $pdn(ground_net)] {
        if {[catch {check_power_grid -net $net} message]} {
            fail "check_power_grid $net: $message"
        }
    }
}

# a check that fails or can't run ends the session with an error
if {[llength $failures]} {
    utl::error FLW 40 "ci_checks: [llength $failures] failures in $mode"
}
puts "ci_checks: $mode passed"
