# Pins of release 1.0, copied by name from its floorplan DEF

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_stage

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# pin shapes and places, as the DEF gives them
set file [open $::env(FLOW_PINS)]
set inside 0
set name ""
set shapes {}
while {[gets $file line] >= 0} {
    if {[regexp {^PINS } $line]} {
        set inside 1
        continue
    }
    if {!$inside} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} continue
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        set box [list $layer $x0 $y0 $x1 $y1]
        continue
    }
    if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> status x y]} {
        lappend shapes $name [list {*}$box $x $y]
    }
}
close $file
if {![llength $shapes]} {
    utl::error FLW 30 "no placed pins in $::env(FLOW_PINS)"
}

set copied 0
foreach {name shape} $shapes {
    lassign $shape layer x0 y0 x1 y1 x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 31 "port $name of the pin file is not in the design"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus PLACED
    incr copied
}

# every signal port must have got its pin
set ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    incr ports
}
if {$ports != $copied} {
    utl::error FLW 32 "$copied pins copied for $ports ports"
}
utl::info FLW 33 "$copied pins copied from $::env(FLOW_PINS)"

save_stage
