# Tool binding of revision B (release 1.2): synthesis of release 1.1's RTL for a new layout

REVB_SYNTH_SCRIPT := tools/synth.tcl
REVB_SYNTH = $(GATESYN) --run-record $(REVB_FLOW)/synth.record.json $(REVB_SYNTH_SCRIPT)
