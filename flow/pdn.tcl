# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage

set power $pdn(power_net)
set ground $pdn(ground_net)

add_global_connection -net $power -pin_pattern {^VPWR$} -power
add_global_connection -net $power -pin_pattern {^VPB$}
add_global_connection -net $power -pin_pattern {^vccd1$}
add_global_connection -net $ground -pin_pattern {^VGND$} -ground
add_global_connection -net $ground -pin_pattern {^VNB$}
add_global_connection -net $ground -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name Core -power $power -ground $ground

# The met5 strap ends on the west and east edges are the supply pins.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $pdn(met4_width) -pitch $pdn(met4_pitch) -offset $pdn(met4_offset)
add_pdn_stripe -grid core -layer met5 -width $pdn(met5_width) -pitch $pdn(met5_pitch) -offset $pdn(met5_offset) \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# the SRAMs take the met5 straps that cross them on their met4 ring
define_pdn_grid -name sram -macro -cells $kit(sram) -grid_over_boundary -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

save_stage
