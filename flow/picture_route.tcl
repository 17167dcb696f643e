# Picture of a routed DEF, run in OpenROAD with QT_QPA_PLATFORM=offscreen

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DEF)

# Supply nets and met5 would hide the signal wires, and fill, decap and taps the cells.
set hidden {Nets/Power Nets/Ground Layers/met5 Layers/via4 {Instances/Physical/Fill cell} Instances/Physical/Welltap}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
if {[info exists ::env(FLOW_PNG_AREA)]} {
    lappend options -area $::env(FLOW_PNG_AREA)
}
save_image -width $::env(FLOW_PNG_WIDTH) {*}$options $::env(FLOW_PNG)
