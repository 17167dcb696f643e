include = ["signoff/beas_rre_revc.limits.toml", "signoff/beas_rre_block.toml"]
# revision C's RTL with the write channel's reset mend, and the bench with its directed test
design = "revc1/design.json"

[vars]
sdc_dir = "constraints/f83"

# revision C with the mend wired from spare cells, by make revc1-layout, and the grade's synthesized
# netlist with the same five gates added, which make revc1-equiv-synth proves equal to the mended RTL
[files]
synth = "build/revc1/1_synth.v"
def = "build/revc1/6_final.def"
gds = "build/revc1/6_final.gds"

# Hand-off views of release 1.5: make handoff-revc1 rebuilds them, make handoff-revc1-commit copies them here.
[[rebuilt]]
committed = "views/revc1/beas_rre.lef"
built = "build/revc1/handoff/beas_rre.lef"

[[rebuilt]]
committed = "views/revc1/beas_rre_*.lib"
built = "build/revc1/handoff/beas_rre_*.lib"

# Every cell of revision C stays where it is, and the change keeps to the signal masks below the
# power grid (mcon, met1, via, met2, via2, met3).
[frozen]
start = "build/revc/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "release 1.5 is a metal-only change on revision C: spare cells are rewired, never added, moved or removed, and only the nets they join are routed again, on met1 to met3, so that the base masks and the masks of the power grid's layers stay as released"

# A metal-only change adds no cell.
[[goal]]
figure = "cells_added"
max = 0
