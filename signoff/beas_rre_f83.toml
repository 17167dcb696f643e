include = ["signoff/beas_rre_f83.limits.toml", "signoff/beas_rre_block.toml"]
design = "f83/design.json"

# the mode constraints of the 83.2 MHz grade
[vars]
sdc_dir = "constraints/f83"

# release 1.2's RTL, synthesized and laid out anew at 12.019 ns
[files]
synth = "build/f83/1_synth.v"
def = "build/f83/6_final.def"
gds = "build/f83/6_final.gds"

# Hand-off views of release 1.3: make handoff-f83 rebuilds them, make handoff-f83-commit copies them here.
[[rebuilt]]
committed = "views/f83/beas_rre.lef"
built = "build/f83/handoff/beas_rre.lef"

[[rebuilt]]
committed = "views/f83/beas_rre_*.lib"
built = "build/f83/handoff/beas_rre_*.lib"

# The drop-in: release 1.0's layout, rebuilt by make from its committed files, gives the boundary.
[frozen]
start = "build/beas_rre/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 replaces release 1.2 at the SoC with the same outline, ports, pin shapes and pin order. Placement and the clock tree are not kept, because the block is synthesized and laid out anew for the faster clock, with its own clock trees"
