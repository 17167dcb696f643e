# Settings of the 83.2 MHz grade that differ from release 1.2's (flow/revb/settings.tcl), by stage
# of the flow. The stage scripts here are links to release 1.2's, which read this file, but for
# placement.

source [file join [file dirname [info script]] .. revb settings.tcl]

# Synthesis reads this grade's constraints (constraints/f83). Its own fixed setup uncertainty on
# clk_core (0.7 ns) now holds 0.34 ns over the grade's 0.361 ns, where it held 0.3 ns for the scan
# flops at 75 MHz, so synthesis aims a little further than the layout needs.

# placement
# Run 029's last global route left two met2 gcell edges in the peak unit over their share, from
# the wires of its history and magnitude registers, at a cell density of only 0.40 there. The
# placer judged routes against every track, while the router keeps back grt(adjustments) for
# detailed routing. Here the placer keeps back the same shares, so that it makes room where the
# router will be short. A lower density overall (run 030) and a lower routability target (run
# 031) cleared the edges too, but spread the engine and lengthened the clock tree.

# Release 1.2 sized down every cell with more than 0.5 ns of setup slack here. On its own final
# layout at 12.019 ns the lane products then miss by 0.67 ns through fa_1 chains, so at this
# period only cells with a full nanosecond to spare are sized down before the tree and the
# routes are known. Power is recovered at the end, on extracted wires.
set place(recover_margin) 1.0

# Last stages: power recovery down to a smaller setup margin than release 1.2's 0.45 ns, since the
# period is 1.3 ns shorter, and repair below the floor. The aim at sign-off is +0.1 ns.
set eco(setup_margin) 0.30
set eco(setup_floor) 0.20
