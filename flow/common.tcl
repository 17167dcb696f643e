# Shared steps of the layout stages: views, checkpoints, constraints and parasitics

source [file join [file dirname [info script]] settings.tcl]

proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_liberty $::env(CELL_LIB)
    read_liberty $::env(SRAM_LIB)
}

# Timing corners after placement: each has its own cell Liberty, and the SRAM's typical view.
proc read_corner_views {corners} {
    define_corners {*}$corners
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    foreach corner $corners {
        read_liberty -corner $corner $::env([dict get $::corner_lib $corner])
        read_liberty -corner $corner $::env(SRAM_LIB)
    }
}

# the previous stage: a netlist after synthesis, a database after that
proc load_stage {{corners {}}} {
    if {[llength $corners]} {
        read_corner_views $corners
    } else {
        read_views
    }
    set input $::env(FLOW_IN)
    if {[file extension $input] eq ".v"} {
        read_verilog $input
        link_design $::env(TOP)
    } else {
        read_db $input
    }
    read_constraints
    if {[llength $corners]} {
        set_corner_parasitics $corners
    } else {
        set_parasitics_model
    }
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_layers
    }
    run_hook load
}

# The flow reads the func constraints with the test ports left free (see the SDC).
proc read_constraints {} {
    set ::env(FLOW_SCAN_FREE) 1
    read_sdc $::env(FUNC_SDC)
}

proc set_parasitics_model {} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
}

# Wire estimates by corner from the kit's extraction rules (build/flow/layer_rc.tcl): the slow
# corner takes the maximum, the fast one the minimum. Vias keep the platform's values.
proc set_corner_parasitics {corners} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set layer_rc {}
    source $::env(LAYER_RC)
    foreach corner $corners {
        dict for {layer values} [dict get $layer_rc $corner] {
            lassign $values resistance capacitance
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
        }
        set_wire_rc -corner $corner -signal -layers {met2 met3}
        set_wire_rc -corner $corner -clock -layers {met3 met4}
    }
}

# parasitics of the routed wires, extracted with each corner's rules
proc extract_corners {corners} {
    foreach corner $corners {
        set spef $::env(FLOW_DIR)/[file tail $::env(FLOW_OUT)].$corner.spef
        extract_parasitics -ext_model_file $::env([dict get $::corner_rules $corner])
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

proc set_layers {} {
    set_routing_layers -signal $::route(signal_bottom)-$::route(signal_top) \
        -clock $::route(clock_bottom)-$::route(clock_top)
}

proc save_stage {} {
    set output $::env(FLOW_OUT)
    run_hook save
    write_db $output.odb.tmp
    write_def $output.def
    file rename -force $output.odb.tmp $output.odb
}

# tool-specific settings, kept apart from the flow
proc run_hook {step} {
    if {[info exists ::env(PNR_HOOK)] && [file exists $::env(PNR_HOOK)]} {
        set ::flow_step $step
        uplevel #0 [list source $::env(PNR_HOOK)]
    }
}

proc dont_use_cells {} {
    set file [open $::env(DONT_USE_FILE)]
    set cells [split [string trim [read $file]] "\n"]
    close $file
    set_dont_use $cells
}

# instances of a master, found by query
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# the scan flop that stands in for a flop: sky130_fd_sc_hd__dfrtp_2 gives sky130_fd_sc_hd__sdfrtp_2
proc scan_twin {name} {
    if {[regexp {^(sky130_fd_sc_hd__)((?:df|edf)[a-z]+_[0-9]+)$} $name -> library kind]} {
        return ${library}s$kind
    }
    return ""
}

# Clock pins of the registers of a clock, as the tree's sinks: macros and clock gates are left out.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        lappend pins $pin
    }
    return $pins
}

# Early and late latency of a rising clock edge at a pin, at one corner; empty where the clock
# does not reach the pin.
proc clock_pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return {}
    }
    list $early $late
}

# mean latency of the pins, each taken midway between early and late
proc mean_latency {pins clock corner} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_pin_arrival $pin $clock $corner]
        if {![llength $arrival]} continue
        set total [expr {$total + ([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
        incr count
    }
    if {!$count} {
        return ""
    }
    expr {$total / $count}
}

# Checks of a finished layout: legal placement, a whole grid with every supply pin on it, and no
# antenna violation. Each stops the stage.
proc final_checks {} {
    global pdn
    check_placement -verbose
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        utl::error FLW 140 "$unconnected supply pins are on no net"
    }
    foreach net [list $pdn(power_net) $pdn(ground_net)] {
        check_power_grid -net $net
    }
    file mkdir $::env(FLOW_DIR)/reports
    set antennas [check_antennas -report_file $::env(FLOW_DIR)/reports/[file tail $::env(FLOW_OUT)].antenna.rpt]
    if {$antennas} {
        utl::error FLW 141 "$antennas antenna violations"
    }
}
