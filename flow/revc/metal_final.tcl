# The metal-only change as a database of its own: the spliced DEF, checked and extracted

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] metal_settings.tcl]

read_views
read_def $::env(ECO_DEF)
set_routing_layers -signal $route(signal_bottom)-$route(signal_top)
final_checks

write_verilog $::env(FLOW_OUT).v
save_stage

extract_parasitics -ext_model_file $::env(RC_RULES_MIN)
write_spef $::env(FLOW_OUT)_fast.spef
