include = ["signoff/beas_rre.limits.toml", "signoff/beas_rre_block.toml"]
design = "design.json"

# the mode constraints of the 75 MHz releases
[vars]
sdc_dir = "constraints"

[files]
synth = "build/beas_rre/1_synth.v"
def = "build/beas_rre/6_final.def"
gds = "build/beas_rre/6_final.gds"

# Hand-off views: make handoff rebuilds them from the final layout, make handoff-commit copies them here.
[[rebuilt]]
committed = "views/beas_rre.lef"
built = "build/beas_rre/handoff/beas_rre.lef"

[[rebuilt]]
committed = "views/beas_rre_*.lib"
built = "build/beas_rre/handoff/beas_rre_*.lib"
