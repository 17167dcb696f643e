# CI checks on the placed design: constraints, macros, placement and the power grid. Every check
# that fails or can't run ends the session with an error.

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $::env(FLOW_IN)
set_parasitics_model
estimate_parasitics -placement

set failures {}
proc fail {what} {
    global failures
    lappend failures $what
    puts "ci_checks: FAIL $what"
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
    foreach net [list $pdn(power_net) $pdn(ground_net)] {
        if {[catch {check_power_grid -net $net} message]} {
            fail "check_power_grid $net: $message"
        }
    }
}

if {[llength $failures]} {
    utl::error FLW 40 "ci_checks: [llength $failures] failures in $mode"
}
puts "ci_checks: $mode passed"
