# Tool binding of revision C1 (release 1.5): synthesis of the mended RTL at the grade's period

REVC1_SYNTH = $(GATESYN) --run-record $(REVC1_FLOW)/synth.record.json $(F83_SYNTH_SCRIPT)
