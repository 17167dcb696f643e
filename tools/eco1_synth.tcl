# Synthesis of the patched RTL with release 1.0's script. Operators that the patch leaves alone are
# built in the form that the released run chose, so that the patch meets more released logic.

rename synthesize synthesize_as_scripted
proc synthesize {args} {
    synthesize_as_scripted {*}$args -like $::env(SYNTH_LIKE)
}
source tools/synth.tcl
