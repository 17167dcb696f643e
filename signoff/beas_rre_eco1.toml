include = ["signoff/beas_rre_eco1.limits.toml", "signoff/beas_rre_block.toml"]
design = "eco/design.json"

# the mode constraints of the 75 MHz releases
[vars]
sdc_dir = "constraints"

# the patched RTL synthesized anew, and the released layout with the patch
[files]
synth = "build/eco1/1_synth.v"
def = "build/eco1/6_final.def"
gds = "build/eco1/6_final.gds"

# Hand-off views of release 1.1: make handoff-eco1 rebuilds them, make handoff-eco1-commit copies them here.
[[rebuilt]]
committed = "views/eco1/beas_rre.lef"
built = "build/eco1/handoff/beas_rre.lef"

[[rebuilt]]
committed = "views/eco1/beas_rre_*.lib"
built = "build/eco1/handoff/beas_rre_*.lib"

# The released layout, rebuilt by make from 1.0's committed files, is the ECO's start.
[frozen]
start = "build/beas_rre/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
# the 489 new flops of the zone registers and the buffers of the new leaves that clock them
except = ["eco1_clkbuf_*", "u_peak.zone_*", "u_peak.clear_before*", "u_peak.zone_before*"]
reason = "a functional ECO on the signed-off layout: the block's boundary and its clock tree stay as released. Placement is not kept because the patch removes the dead gates of the old cones, and the ECO stage holds every other cell LOCKED; the goals below bound the cells moved and removed"

# Bounds on what the layout may change, set from the patch before its layout: 16,340 cells
# (15,817 cone cells, 10,774 of them for the lanes' partial products that are built anew, 489
# flops, 34 clock buffers), 12,685 dead gates and 21,737 nets to route again.
# Repair, antenna diodes and the cells moved off the clock wiring may add up to 30% to the cells;
# resizing is held to 5% of them, and the stage moves no released cell but those that resizing or
# legalizing shifts. The frozen check counts a net as rerouted when its wiring differs at all,
# new and removed nets included: the 21,737 nets of the patch, the 12,685 nets that go with the
# dead gates, and about 1,000 signal nets that the route step moves off the tracks beside the
# held clock wiring (992 in the first layout of this ECO), with 30% for repair and for
# neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 21242

[[goal]]
figure = "cells_removed"
max = 12685

[[goal]]
figure = "cells_resized"
max = 817

[[goal]]
figure = "cells_moved"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 46049
