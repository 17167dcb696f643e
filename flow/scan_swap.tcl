# Scan flops in place of the flops, after the floorplan

source [file join [file dirname [info script]] common.tcl]
load_stage

set db [ord::get_db]
set block [ord::get_db_block]

# The library's swap refuses masters with more pins, so the twin is a new instance in the
# old one's place, on the old nets and in its region, under the old name.
proc replace_master {inst master} {
    set name [$inst getName]
    set twin [odb::dbInst_create [$inst getBlock] $master "${name}_scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set target [$twin findITerm $pin]
        if {$target eq "NULL"} {
            utl::error FLW 11 "$name: [$master getName] has no pin $pin"
        }
        $target connect $net
    }
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
    set region [$inst getRegion]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    if {$region ne "NULL"} {
        $region addInst $twin
    }
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    $twin rename $name
}

# SCD and SCE stay open until the chains are stitched in placement.
set swapped {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin [scan_twin $name]
    if {$twin eq ""} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        utl::error FLW 10 "[$inst getName]: $name has no scan twin $twin in the library"
    }
    replace_master $inst $master
    dict incr swapped "$name -> $twin"
}
dict for {kind count} $swapped {
    utl::info FLW 12 [format "%6d %s" $count $kind]
}
utl::info FLW 13 "[tcl::mathop::+ 0 {*}[dict values $swapped]] flops swapped for scan flops"

save_stage
