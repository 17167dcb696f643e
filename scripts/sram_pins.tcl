# Worst slew at each class of SRAM input pin, at the ss and ff corners, on the routed design

source [file join [file dirname [info script]] .. flow common.tcl]

set limit 0.5
if {[info exists ::env(REPORT_LIMIT)]} {
    set limit $::env(REPORT_LIMIT)
}
set report_corners {slow fast}
set pin_classes {addr0 addr1 din0 wmask0 csb0 csb1 web0 clk0 clk1}
set macro_count 8

set ::clock_tree_built 1
read_corner_views $report_corners
read_db $::env(REPORT_DB)

set failures {}
set timed_corners {}
foreach corner $report_corners {
    set spef $::env(REPORT_SPEF_STEM)_$corner.spef
    if {![file exists $spef]} {
        lappend failures "no parasitics for $corner: $spef"
        continue
    }
    read_spef -corner $corner $spef
    lappend timed_corners $corner
}

# The flow's merged constraints tie no test port, so every SRAM input gets a slew, also the
# select and enable pins that a mode would hold still.
read_constraints
set_propagated_clock [all_clocks]

# input pins of the macros by class (addr0[3] is of class addr0)
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $kit(sram)} {
        lappend macros [$inst getName]
    }
}
if {[llength $macros] < $macro_count} {
    lappend failures "[llength $macros] SRAM macros found, $macro_count expected"
}
foreach class $pin_classes {
    set class_pins($class) {}
}
foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        set class [regsub {\[[0-9]+\]$} [get_property $pin name] ""]
        if {$class ni $pin_classes} {
            lappend failures "input pin [get_full_name $pin] is of no known class"
            continue
        }
        lappend class_pins($class) $pin
    }
}

# the greater of the rising and falling late slew at a pin
proc pin_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
    if {![regexp {\^ *[-0-9.]+:([-0-9.]+) +v *[-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "no slew read for [get_full_name $pin] at $corner: $text"
    }
    expr {max($rise, $fall)}
}

proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set cell [get_property [get_property $driver instance] ref_name]
        return "[get_full_name $driver] ([string map {sky130_fd_sc_hd__ {}} $cell])"
    }
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} {
        return "port [get_full_name [lindex $ports 0]]"
    }
    return ""
}

set lines {}
lappend lines [format "%-7s %5s %-8s %8s %5s  %-40s %s" class pins corner slew_ns over "worst pin" driver]
foreach class $pin_classes {
    if {![llength $class_pins($class)]} {
        lappend failures "no $class pins on the SRAM macros"
        continue
    }
    foreach corner $timed_corners {
        set worst -1.0
        set over 0
        foreach pin $class_pins($class) {
            set slew [pin_slew $pin $corner]
            if {$slew > $limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
        }
        set driver [driver_of $worst_pin]
        if {$driver eq ""} {
            lappend failures "[get_full_name $worst_pin] has no driver"
        }
        lappend lines [format "%-7s %5d %-8s %8.3f %5d  %-40s %s" $class [llength $class_pins($class)] $corner \
            $worst $over [get_full_name $worst_pin] $driver]
        if {$over} {
            lappend failures [format "%s at %s: %d %s over %s ns, the worst %.3f ns at %s" $class $corner $over \
                [expr {$over == 1 ? "pin" : "pins"}] $limit $worst [get_full_name $worst_pin]]
        }
    }
}
lappend lines "[llength $macros] macros. Every slew is an estimate, since the SRAM's own tables end at 0.04 ns of input slew."

lappend lines ""
if {[llength $failures]} {
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
} else {
    lappend lines "PASS every SRAM input within $limit ns at [join $timed_corners { and }]"
}
set out $::env(REPORT_OUT)
file mkdir [file dirname $out]
set file [open $out w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $failures]} {
    exit 1
}
