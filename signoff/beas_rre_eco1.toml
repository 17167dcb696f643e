include = ["signoff/beas_rre_eco1.limits.toml", "signoff/beas_rre_block.toml"]
design = "eco/design.json"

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
