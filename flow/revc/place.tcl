# Placement of revision C: the 83.2 MHz grade's, with spare clusters added at spare(stage)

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

# a second, timing-driven pass lets the new buffers and the chains settle
global_placement -incremental -timing_driven -density $place(density) \
    -pad_left $place(pad_left) -pad_right $place(pad_right) -random_seed $place(seed)
if {$spare(stage) eq "repair"} {
    insert_spares
}
estimate_parasitics -placement
repair_design

# Timing as the netlist stands, for judging the RTL, then setup repair by sizing and buffering.
source [file join [file dirname [info script]] .. report.tcl]
report_stage place_unrepaired
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

# Cells that keep far more slack than the tree and the wires will take are sized down.
repair_timing -recover_power 100 -setup_margin $place(recover_margin)
if {$spare(stage) eq "legalizing"} {
    insert_spares
}

# conb_1 beside some cells breaks npc.2 in the kit's rules
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
detailed_placement
check_placement -verbose

# Placed last, the spares take free sites around their own and move no logic cell.
if {$spare(stage) eq "legalized"} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    insert_spares
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

estimate_parasitics -placement
report_stage place

write_verilog $::env(FLOW_OUT).v
save_stage
