include = ["signoff/beas_rre_revc.limits.toml", "signoff/beas_rre_block.toml"]
# release 1.3's RTL and clocks, as revision C
design = "f83/design.json"

[vars]
sdc_dir = "constraints/f83"

# revision C with spare delay cells wired in ahead of its worst hold endpoints, by make revc-metal-eco
[files]
synth = "build/f83/1_synth.v"
def = "build/revc_metal/6_final.def"
gds = "build/revc_metal/6_final.gds"

# Every cell of revision C stays where it is, and the change keeps to the signal masks below the
# power grid (mcon, met1, via, met2, via2, met3).
[frozen]
start = "build/revc/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "a metal-only change on revision C: spare cells are rewired, never added, moved or removed, and only the nets they join are routed again, on met1 to met3, so that the base masks and the masks of the power grid's layers stay as released"

# A metal-only change adds no cell.
[[goal]]
figure = "cells_added"
max = 0
