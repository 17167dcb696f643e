# Settings of revision C that differ from the 83.2 MHz grade's (flow/f83/settings.tcl), by stage

source [file join [file dirname [info script]] .. f83 settings.tcl]

# spare clusters
# Every logic cell must lie within 150 um (Manhattan) of a whole cluster. The lattice reaches
# 130 um, which leaves 20 um for legalizing the cluster's cells around its site.
set spare(prefix) spare_
set spare(cluster_file) [file join [file dirname [info script]] spare_cluster.tsv]
set spare(reach) 130.0
set spare(offset_steps) 4
set spare(rows) 3
set spare(edge_margin) 15.0
set spare(macro_halo) 12.0
set spare(physical_pattern) {__(fill|decap|tapvpwrvgnd|diode)_}

# clock trees
# Routed trees came out 0.3 ns later than estimated (runs 029 and 032): the extracted wires of the
# upper levels carry 1.4 times the estimated capacitance, the missing part being coupling.
set cts(upper_ndr) clock_upper
set cts(upper_spacing) {met1:met4 *2}
set cts(upper_width) {met1:met4 *1}
set cts(buffer_pattern) {sky130_fd_sc_hd__clkbuf_*}
# The tree stage leaves clk_cfg up to 0.15 ns early on estimated wires, and the ECO stage delays it
# on the extracted ones by cells of these sizes, to within 0.04 ns of the middle of clk_core's spread.
set cts(pair_tolerance) 0.15
set cts(trim_cells) {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(trim_tolerance) 0.04
set cts(max_trim_cells) 4
