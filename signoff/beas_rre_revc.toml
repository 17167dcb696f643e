include = ["signoff/beas_rre_revc.limits.toml", "signoff/beas_rre_block.toml"]
# release 1.3's RTL and clocks
design = "f83/design.json"

[vars]
sdc_dir = "constraints/f83"

# the 83.2 MHz grade's synthesis, laid out anew with spare clusters
[files]
synth = "build/f83/1_synth.v"
def = "build/revc/6_final.def"
gds = "build/revc/6_final.gds"

# Hand-off views of release 1.4: make handoff-revc rebuilds them, make handoff-revc-commit copies them here.
[[rebuilt]]
committed = "views/revc/beas_rre.lef"
built = "build/revc/handoff/beas_rre.lef"

[[rebuilt]]
committed = "views/revc/beas_rre_*.lib"
built = "build/revc/handoff/beas_rre_*.lib"

# The drop-in: release 1.0's layout, rebuilt by make from its committed files, gives the boundary.
[frozen]
start = "build/beas_rre/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.3 at the SoC with the same outline, ports, pin shapes and pin order. Placement and the clock tree are not kept, because revision C is laid out anew with its spare clusters"
