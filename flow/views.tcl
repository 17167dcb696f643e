# Hand-off views of the final layout at one corner: Liberty from the corner's SPEF, with the LEF abstract
# and netlist at the slow corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set ::clock_tree_built 1
read_corner_views [list $corner]
read_db $::env(FLOW_IN)

# The boundary's drivers belong to the parent, so this copy of the constraints has no set_driving_cell.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

read_spef $out/$::env(TOP)_$corner.spef

set library [file rootname [file tail $::env([dict get $corner_lib $corner])]]
regsub {^sky130_fd_sc_hd__} $library {} library
write_timing_model -library_name $::env(TOP)_$library $out/$::env(TOP)_$library.lib

if {$corner eq "slow"} {
    write_abstract_lef $out/$::env(TOP).lef
    write_verilog $out/$::env(TOP).v
}
