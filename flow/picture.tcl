# Picture of a placed DEF, run in OpenROAD with QT_QPA_PLATFORM=offscreen

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DEF)

# The grid, rails and taps would cover the cells, so they are hidden.
set hidden {Nets/Power Nets/Ground Instances/Physical/Welltap Layers/met1 Layers/met4 Layers/met5
    Layers/via Layers/via3 Layers/via4 Layers/li1 Layers/mcon}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 2400 {*}$options $::env(FLOW_PNG)
