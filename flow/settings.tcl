# beas_rre layout settings, by stage of the flow

# kit
set kit(site) unithd
set kit(tap_cell) sky130_fd_sc_hd__tapvpwrvgnd_1
set kit(tie_cell) sky130_fd_sc_hd__conb_1
set kit(sram) sky130_sram_2kbyte_1rw1r_32x512_8

# timing corners after placement, by the variables that name their cell Liberty and RC rules
set corner_lib {slow CELL_LIB fast CELL_LIB_FAST typical CELL_LIB_TYPICAL}
set corner_rules {slow RC_RULES_MAX fast RC_RULES_MIN typical RC_RULES_NOM}
set corners(flow) {slow fast}

# routing: signals on met1 to met4, met5 carries power only
set route(signal_bottom) met1
set route(signal_top) met4
set route(clock_bottom) met3
set route(clock_top) met4
set route(power_top) met5
# share of each layer's tracks kept back from global routing
set route(adjustments) {met1 0.45 met2 0.35 met3 0.2 met4 0.15}

# floorplan
# The outline is fixed at the RTL freeze (specification, section "Outline"): the 1.4:1 core that
# 45% utilization gave the frozen netlist with its flops counted as scan flops and the macros
# counted, 2916.86 x 2083.52 um, inset by the core margin snapped to the site (10.12 um) and the
# row (10.88 um). The floorplan takes the die from here, so that no later netlist moves it.
set fp(die_width) 2937.10
set fp(die_height) 2105.28
set fp(utilization) 0.45
set fp(aspect) 1.4
set fp(core_margin) 10.0
set fp(corridor) 150.0
set fp(outer_channel) 30.0
set fp(macro_channel) 60.0
set fp(face_strip) 20.0
# SRAM top edges 0.8 um above a multiple of 6.9 um routed well on this kit
set fp(sram_top_pitch) 6.9
set fp(sram_top_offset) 0.8
set fp(tap_distance) 14
# the pass-through slices stay at the south and north ends of the corridor
set fp(slice_height) 450.0
set fp(slices) {u_slice_in south u_slice_out north}
# macros of set A, by instance name (empty: the first half in natural name order)
set fp(set_a_pattern) {u_store.u_set0_*}

# pins: ports by pattern, edge and place on that edge
set pins(layer_vertical) met2
set pins(layer_horizontal) met3
set pins(pitch) 1.38
set pins(groups) {
    cir       bottom centre          {s_cir_* clk_rx rst_rx_n}
    raw_entry bottom west_end        {s_raw_*}
    raw_exit  top    west_end        {m_raw_*}
    core      top    centre          {m_res_* s_axil_* irq clk_core clk_cfg rst_core_n rst_cfg_n}
    test      top    east_of_centre  {scan_in* scan_out* scan_en test_mode}
    fab       left   middle          {clk_fab rst_fab_n}
}
# place of each group: west_end starts this far in from the west end of the edge
set pins(west_end_inset) 10.0
# and east_of_centre this far east of the centre group's east end
set pins(east_gap) 40.0

# power grid
set pdn(power_net) vccd1
set pdn(ground_net) vssd1
set pdn(rail_width) 0.48
set pdn(met4_width) 1.6
set pdn(met4_pitch) 56.0
set pdn(met4_offset) 14.0
set pdn(met5_width) 3.2
set pdn(met5_pitch) 60.0
set pdn(met5_offset) 20.0

# placement
# At 0.5 the engine sat in a tight block north of the centre and global routing overflowed in
# its middle, while the centre column south of it stayed empty.
set place(density) 0.35
set place(pad_left) 0
set place(pad_right) 0
set place(seed) 1
# scan chains: clk_core flops share out over chains 0 to 4
set scan(chains) {clk_core {0 1 2 3 4} clk_cfg {5} clk_rx {6} clk_fab {7}}
# the first flop of rre_sync, by name, beside those whose D comes from another domain
set scan(first_stage_pattern) {*.first_stage*}

# clock trees
set cts(root_cell) sky130_fd_sc_hd__clkbuf_16
set cts(cells) {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(max_skew) 0.3
# Registers a leaf buffer drives. With the engine spread for routing, the builder's own choice gave
# clk_core ten levels and 3.84 ns of insertion delay on the final layout; 30 gives eight levels.
set cts(cluster_size) 30
# levels of the tree that get a non-default rule
set cts(ndr) none
# clk_core and clk_cfg enter through trunk cells placed at these shares of the way from just
# inside the core below their north pins (0) to the die centre (1). A cell of our own at the
# centre put two cells in series there with the tree's root and cost about 0.5 ns of insertion
# delay at the slow corner, so the trunk has its pin cell alone and the tree carries the clock south.
set cts(trunk_clocks) {clk_core clk_cfg}
set cts(trunk_cell) sky130_fd_sc_hd__clkbuf_16
set cts(trunk_inset) 15.0
set cts(trunk_stops) {0.0}
# clk_cfg's trunk is lengthened by these cells until its mean arrival on estimated wires is no
# longer early by more than this. Routed wires delay clk_core about 0.2 ns more than clk_cfg.
set cts(delay_cell) sky130_fd_sc_hd__clkbuf_16
set cts(pair_tolerance) 0.0
set cts(max_delay_cells) 12
# Hold repair after the tree and on the global routes, at both corners. The margin covers what
# routed and extracted wires took off hold on the clk_cfg to clk_core paths in run 012 (0.047 ns);
# the ECO stage mends what is left on sign-off's extraction.
set cts(hold_margin) 0.05

# Global routing. met1 keeps back fewer tracks than route(adjustments) gives the placement's
# estimate: the router already counts the met1 rails as blockages, a quarter of met1's tracks,
# and 45% on top of them left 10 of the 21 overflowing edges on met1.
set grt(adjustments) {met1 0.3 met2 0.35 met3 0.2 met4 0.15}
set grt(diode_cell) sky130_fd_sc_hd__diode_2
set grt(antenna_margin) 30
# decap before detailed routing: each cell with its capacitance in pF, taken as 3.5 fF a site,
# and the total
set grt(decap_cells) {sky130_fd_sc_hd__decap_12 0.042 sky130_fd_sc_hd__decap_8 0.028 sky130_fd_sc_hd__decap_6 0.021
    sky130_fd_sc_hd__decap_4 0.014 sky130_fd_sc_hd__decap_3 0.0105}
set grt(decap_total) 100.0

# detailed routing
set drt(threads) 8
set drt(or_seed) 0

# fill
set fill(cells) {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ECO on the routed design, on parasitics extracted as sign-off extracts them. Hold is repaired
# where it falls below this margin, which covers the ECO's own routing changes. On the same
# extraction the flow read hold within 0.004 ns of the sign-off run (runs 012 and 014).
set eco(hold_margin) 0.02
set eco(delay_cell) sky130_fd_sc_hd__dlygate4sd3_1
set eco(max_rounds) 3
