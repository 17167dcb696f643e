# Synthesis of the patched RTL with release 1.0's script. Operators that the patch leaves alone are
# built as the released run built them, so that their gates keep the released form: the patch then
# meets more released logic, and the equivalence proof of the ECO's netlist finds the lanes' products
# alike on both sides.

rename synthesize synthesize_as_scripted
proc synthesize {args} {
    synthesize_as_scripted {*}$args -like $::env(SYNTH_LIKE)
}
source tools/synth.tcl
