include = "signoff/beas_rre.limits.toml"
design = "design.json"
# flat block of about 37,000 cells and eight macros: every tool gets three times its time-out
patience = 3

[files]
synth = "build/beas_rre/1_synth.v"
def = "build/beas_rre/6_final.def"
gds = "build/beas_rre/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beas_rre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beas_rre_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
