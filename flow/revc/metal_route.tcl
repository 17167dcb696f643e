# Routes the nets of a metal-only change with every other wire held in place. The router moves
# neighbouring regular wires, whatever their wire type, so in this scratch session each held net
# becomes a special net whose shapes are special wires, which it routes around and never moves.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] metal_settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set file [open $::env(ECO_NETS)]
set changed [split [string trim [read $file]] "\n"]
close $file

# held wires as special wires
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getName] in $changed} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
utl::info FLW 330 "$held nets held as special wires, [llength $changed] to route"

# The SRAM pins on met4 keep met4 in the layer range; the global router gets none of its capacity.
set_thread_count $drt(threads)
set_routing_layers -signal $route(signal_bottom)-$route(signal_top)
foreach layer $metal(closed_layers) {
    set_global_routing_layer_adjustment $layer 1.0
}
global_route -verbose
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -bottom_routing_layer $metal(bottom_layer) \
    -top_routing_layer $metal(top_layer) -or_seed $drt(or_seed) -verbose 1
set file [open $::env(ECO_OUT).drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$markers} {
    utl::error FLW 331 "$markers router violations are left, listed in $::env(ECO_OUT).drc.rpt"
}
# The held nets' special wires go before the DEF is written, since some of the router's patches
# have no form there; only the routed nets are taken from this session.
foreach net [$block getNets] {
    if {[$net getName] in $changed || [$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $::env(ECO_OUT).def
