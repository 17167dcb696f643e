# Settings of the place-and-route tool itself, sourced by the flow's stages at load and save.
# The flow's step is in ::flow_step.

if {$::flow_step eq "load"} {
    set_effort normal
}
