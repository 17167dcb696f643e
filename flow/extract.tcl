# Parasitics of a routed DEF at each corner, extracted as sign-off extracts them

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(EXTRACT_DEF)

foreach {corner rules} $::env(EXTRACT_CORNERS) {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $::env(EXTRACT_STEM)_$corner.spef
}
