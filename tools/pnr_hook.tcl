# Settings of the place-and-route tool itself

if {$::flow_step eq "load"} {
    set_effort normal
}

# Hold repair pads only the ends that miss its margin. By default laypnr also keeps slack in hand at
# ends that meet it, which put about 1,600 buffers that no corner needs into revision B's layout
# for five failing ends (run 024). The flow's scripts read the options from this variable.
if {$::flow_step eq "load"} {
    set ::hold_repair_options {-hold_missed_only}
}

# The tree builder's limit on slew at register clock pins alone, which revision B's tree uses.
if {$::flow_step eq "load"} {
    set ::cts_sink_slew_option -max_sink_slew
}
