# Settings of revision B that differ from release 1.0's (flow/settings.tcl), by stage of the flow

# placement
# A little denser than release 1.0's 0.35: 0.42 and 0.5 left the engine's centre short of tracks.
set place(density) 0.38
# cells with more setup slack than this at placement are sized down for power
set place(recover_margin) 0.5

# Clock trees. A skew budget of 0.45 ns, against release 1.0's 0.3, spares the builder the delay
# buffers that held the ungated registers back to the gated branches: one or two levels fewer,
# about 0.3 ns less insertion delay and a fifth fewer buffers on the same placement. Leaves of 40
# registers left 457 clock pins over sign-off's 150 ps slew at the typical corner (run 025), so
# the leaves keep release 1.0's 30, with the clock slew held at the slow corner.
set cts(max_skew) 0.45
set cts(leaf_cells) {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(max_sink_slew) 0.22
set cts(cluster_diameter) 1000
set cts(gate_pattern) {sky130_fd_sc_hd__sdlclkp_*}

# Global routing. With release 1.0's shares, single gcell edges in the engine's centre ended one
# track over their capacity, whatever the density, on met1 to met4 in turn; each keeps back a
# little less. The detailed router finished those layouts without a violation.
set grt(adjustments) {met1 0.25 met2 0.3 met3 0.15 met4 0.1}

# Last stages: power recovery down to this setup slack on extracted wires and repair below the
# floor, at the slow corner, then hold repair at the fast corner with a small margin over
# sign-off's zero.
set eco(corners) {power slow hold fast}
set eco(recover_power) 100
set eco(setup_margin) 0.45
set eco(setup_floor) 0.35
set eco(hold_margin) 0.01
