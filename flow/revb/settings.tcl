# Settings of revision B that differ from release 1.0's (flow/settings.tcl), by stage of the flow

# placement
# A little denser than release 1.0's 0.35: 0.42 and 0.5 left the engine's centre short of tracks.
set place(density) 0.38
# cells with more setup slack than this at placement are sized down for power
set place(recover_margin) 0.5

# Clock trees. A skew budget of 0.45 ns, against release 1.0's 0.3, spares the builder the delay
# buffers that held the ungated registers back to the gated branches: one or two levels fewer,
# about 0.3 ns less insertion delay and a fifth fewer buffers on the same placement. Leaves of up
# to 40 registers with 8x or 16x drivers gave the fewest buffers without slowing the tree.
set cts(max_skew) 0.45
set cts(leaf_cells) {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(cluster_size) 40
set cts(cluster_diameter) 1000
# clk_cfg's trunk stops gaining delay cells once it is within this of clk_core's mean arrival on
# estimated wires; one cell more, at 0.2 ns each, left clk_cfg 0.13 ns late and 3.301 ns deep on
# the final layout
set cts(pair_tolerance) 0.1

# Global routing. With release 1.0's shares, single gcell edges in the engine's centre ended one
# track over their capacity, whatever the density; met2, met3 and met4 keep back a little less.
set grt(adjustments) {met1 0.3 met2 0.3 met3 0.15 met4 0.1}

# Last stage: power recovery down to this setup slack on extracted wires, repair below the floor,
# and hold repair with a small margin over sign-off's zero.
set eco(recover_power) 100
set eco(setup_margin) 0.45
set eco(setup_floor) 0.35
set eco(hold_margin) 0.01
