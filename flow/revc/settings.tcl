# Settings of revision C that differ from the 83.2 MHz grade's (flow/f83/settings.tcl), by stage

source [file join [file dirname [info script]] .. f83 settings.tcl]

# spare clusters
# Every logic cell must lie within 150 um (Manhattan) of a whole cluster. The lattice reaches
# 125 um, which leaves 25 um for legalizing the cluster's cells around its site; at 130 um, three
# port buffers at the die's edge ended 153 um from their nearest whole cluster.
set spare(stage) legalizing
set spare(prefix) spare_
set spare(cluster_file) [file join [file dirname [info script]] spare_cluster.tsv]
set spare(reach) 125.0
set spare(offset_steps) 4
set spare(rows) 3
set spare(edge_margin) 15.0
set spare(macro_halo) 12.0
set spare(physical_pattern) {__(fill|decap|tapvpwrvgnd|diode)_}
set spare(open_pitch) 20.0

# clock trees
# Routed trees came out 0.3 to 0.5 ns later than the tree builder's estimate (runs 029, 032 and
# 034). The extracted clock wires carry about 1.4 times the estimated capacitance, 1.26 times per
# um and 1.14 times the length, and every level of the tree slows by about 0.05 ns under the heavier
# load and slower edges, clk_core's nine levels more than clk_cfg's few. Twice the spacing on the
# upper levels (run 034) took only 2% off their capacitance, since their coupling is to wires
# further away and on the layers above and below, so the trees keep the grade's rules and the pair
# is balanced where the growth is known, on the extracted wires of the routed layout.
# The tree stage leaves clk_cfg up to 0.15 ns early on estimated wires, and the ECO stage delays it
# on the extracted ones by cells of these sizes, to within 0.04 ns of the middle of clk_core's spread.
set cts(pair_tolerance) 0.15
set cts(trim_cells) {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(trim_tolerance) 0.04
set cts(max_trim_cells) 4
# Leaves of clk_core more than this ahead of its latest sink are delayed on the extracted wires, so
# that the clock's spread, and with it the pair's, stays within 0.45 ns.
set cts(core_skew_aim) 0.40
set cts(raise_passes) 3
set cts(buffer_pattern) sky130_fd_sc_hd__clkbuf_*

# last stages
# Revision C keeps +0.5 ns of setup at sign-off for later changes. The flow's own extraction reads
# setup about 0.2 ns worse than sign-off's, so power recovery keeps 0.5 ns and repair starts below 0.45.
set eco(setup_margin) 0.50
set eco(setup_floor) 0.45

# global routing
# The die's centre, where the lanes' and the peak unit's buses cross, is the tightest area of every
# layout of the grade, at 103 to 108% of what detailed routing can fill, though its cells fill only
# 30 to 39% of it. One or two met3 edges there went over their share at one of the two routes in
# four of runs 034 to 040, at random with the placement. The router keeps back 12% of met3 there
# rather than 15%; detailed routing finished every layout of the grade without a violation.
set grt(route_adjustments) {met1 0.25 met2 0.3 met3 0.12 met4 0.1}
