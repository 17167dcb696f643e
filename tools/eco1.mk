# Tool binding of functional ECO 1: synthesis of the patched RTL and equivalence between two netlists

# release 1.0's synthesis again, for its operator choices
ECO1_CHOICES_SCRIPT := tools/eco1_choices.tcl
ECO1_CHOICES_SYNTH = $(GATESYN) $(ECO1_CHOICES_SCRIPT)

# the patched RTL, with the operators built as release 1.0's choices tell
ECO1_SYNTH_SCRIPT := tools/eco1_synth.tcl
ECO1_SYNTH = $(GATESYN) --run-record $(ECO1_DIR)/synth.record.json $(ECO1_SYNTH_SCRIPT)

# register by register, with the registers of one netlist paired by name to the other's
ECO1_EQUIV_NETLISTS = tools/equiv_netlists.sh
