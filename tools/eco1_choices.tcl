# Release 1.0's synthesis run again, with its record of how each operator was built

source tools/synth.tcl
report_choices > $::env(SYNTH_CHOICES)
