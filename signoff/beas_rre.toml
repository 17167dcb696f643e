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

# The SRAM's address and mask pins carry a 0.04 ns transition limit that no sky130hd cell meets at
# the slow corner; the SDC holds them to 1.5 ns instead.
[[timing.macro_pin]]
name = ["u_store.u_set*_bank*.u_macro/addr0*", "u_store.u_set*_bank*.u_macro/addr1*", "u_store.u_set*_bank*.u_macro/wmask0*"]
reason = "the macro's Liberty sets 0.04 ns on address and mask pins, below what any sky130hd driver reaches at ss; the SDC's 1.5 ns limit holds them"

# Scan ports: the tester drives and strobes within 30% of the chain clock's period.
[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]

# In shift the functional ports keep the budgets they have in func.
[[timing.port]]
name = "s_cir_*"
modes = ["shift"]
input_ns = [0.5, 7.2]
output_ns = [0.5, 7.2]

[[timing.port]]
name = "s_raw_*"
modes = ["shift"]
input_ns = [0.4, 8.0]
output_ns = [0.4, 8.0]

[[timing.port]]
name = "m_raw_*"
modes = ["shift"]
input_ns = [0.4, 8.0]
output_ns = [0.4, 8.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 13.3]

[[timing.port]]
name = "m_res_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Scan flops, chains and their ports are added in layout; functional checks hold the enables at 0.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The register port answers OKAY to every access.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every access, listed or not, completes with OKAY, as the interface specifies"

# Feed points: the met5 strap ends on the west and east edges (set with the power grid).
