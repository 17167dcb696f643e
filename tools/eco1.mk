# Tool binding of functional ECO 1: synthesis of the patched RTL and equivalence between two netlists

ECO1_SYNTH = $(GATESYN) --run-record $(ECO1_DIR)/synth.record.json $(SYNTH_SCRIPT)

# register by register, with the registers of one netlist paired by name to the other's
ECO1_EQUIV_NETLISTS = tools/equiv_netlists.sh
