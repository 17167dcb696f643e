# Settings of the place-and-route tool itself

if {$::flow_step eq "load"} {
    set_effort normal
}
