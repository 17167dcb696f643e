# Shared steps of the layout stages: views, checkpoints, constraints and parasitics

source [file join [file dirname [info script]] settings.tcl]

proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_liberty $::env(CELL_LIB)
    read_liberty $::env(SRAM_LIB)
}

# the previous stage: a netlist after synthesis, a database after that
proc load_stage {} {
    read_views
    set input $::env(FLOW_IN)
    if {[file extension $input] eq ".v"} {
        read_verilog $input
        link_design $::env(TOP)
    } else {
        read_db $input
    }
    read_constraints
    set_parasitics_model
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
