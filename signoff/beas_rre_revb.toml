include = ["signoff/beas_rre_revb.limits.toml", "signoff/beas_rre_block.toml"]
design = "revb/design.json"

# the mode constraints of the 75 MHz releases
[vars]
sdc_dir = "constraints"

# release 1.1's RTL, synthesized and laid out anew
[files]
synth = "build/revb/1_synth.v"
def = "build/revb/6_final.def"
gds = "build/revb/6_final.gds"

# Hand-off views of release 1.2: make handoff-revb rebuilds them, make handoff-revb-commit copies them here.
[[rebuilt]]
committed = "views/revb/beas_rre.lef"
built = "build/revb/handoff/beas_rre.lef"

[[rebuilt]]
committed = "views/revb/beas_rre_*.lib"
built = "build/revb/handoff/beas_rre_*.lib"

# The drop-in: release 1.0's layout, rebuilt by make from its committed files, gives the boundary.
[frozen]
start = "build/beas_rre/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 replaces release 1.1 at the SoC with the same outline, ports, pin shapes and pin order. Placement and the clock tree are not kept, because the block is synthesized and laid out anew for power, with its own clock trees"
