# Tool binding of the 83.2 MHz grade (release 1.3): synthesis of release 1.2's RTL at the new period

F83_SYNTH_SCRIPT := tools/synth.tcl
F83_SYNTH = $(GATESYN) --run-record $(F83_FLOW)/synth.record.json $(F83_SYNTH_SCRIPT)
