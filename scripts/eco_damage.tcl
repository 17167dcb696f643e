# A copy of the filled design with delay cells in place of the buffers on the worst setup paths,
# for the ECO stage to mend, or with two flops on one place, for it to refuse

source [file join [file dirname [info script]] .. flow common.tcl]
set ::clock_tree_built 1
load_stage $corners(flow)
set_propagated_clock [all_clocks]
foreach corner $corners(flow) {
    read_spef -corner $corner $::env(FLOW_SPEF)_$corner.spef
}

set db [ord::get_db]
set block [ord::get_db_block]

# With ECO_DAMAGE=overlap, one flop is fixed over another instead, which the final checks refuse.
if {[info exists ::env(ECO_DAMAGE)] && $::env(ECO_DAMAGE) eq "overlap"} {
    set flops [instances_of sky130_fd_sc_hd__sdfxtp_1]
    set moved [lindex $flops 0]
    $moved setLocation {*}[[lindex $flops 1] getLocation]
    $moved setPlacementStatus FIRM
    [lindex $flops 1] setPlacementStatus FIRM
    utl::info FLW 171 "[$moved getName] now lies over [[lindex $flops 1] getName]"
    write_db $::env(FLOW_OUT).odb
    foreach corner $corners(flow) {
        file copy -force $::env(FLOW_SPEF)_$corner.spef $::env(FLOW_OUT)_$corner.spef
    }
    exit
}

set slow_master [$db findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set swapped 0
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]} continue
        if {[$inst swapMaster $slow_master]} {
            incr swapped
        }
    }
}
utl::info FLW 170 "$swapped buffers on the worst setup paths became delay cells"
report_checks -path_delay max -format end -group_path_count 3
write_db $::env(FLOW_OUT).odb
foreach corner $corners(flow) {
    file copy -force $::env(FLOW_SPEF)_$corner.spef $::env(FLOW_OUT)_$corner.spef
}
