# Placement of revision C: the 83.2 MHz grade's, with spare clusters added before repair

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_stage
dont_use_cells

foreach {layer adjustment} $grt(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place(density) -pad_left $place(pad_left) -pad_right $place(pad_right) \
    -random_seed $place(seed) -routability_driven

stitch_chains

# port buffers and electrical repair, which gives scan_en its buffer tree
estimate_parasitics -placement
buffer_ports
repair_design

global_placement -incremental -timing_driven -density $place(density) \
    -pad_left $place(pad_left) -pad_right $place(pad_right) -random_seed $place(seed)

# Spares join after the chains are stitched, so that no chain runs through them.
insert_spares

estimate_parasitics -placement
repair_design

source [file join [file dirname [info script]] .. report.tcl]
report_stage place_unrepaired
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

repair_timing -recover_power 100 -setup_margin $place(recover_margin)

# conb_1 beside some cells breaks npc.2 in the kit's rules
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place

write_verilog $::env(FLOW_OUT).v
save_stage
