# Metal-only change on revision C: a spare delay cell ahead of each chosen hold endpoint

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] metal_settings.tcl]

read_views
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# endpoints of both modes, worst first, each once
set endpoints {}
foreach path $::env(ECO_ENDPOINTS) {
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line mode slack endpoint
        lappend endpoints [list $slack $endpoint $mode]
    }
    close $file
}
set chosen {}
foreach row [lsort -real -index 0 $endpoints] {
    if {![dict exists $chosen [lindex $row 1]]} {
        dict set chosen [lindex $row 1] $row
    }
}

# free spares of the kind: every input still on its cluster's tie net
proc free_spares {block master_name} {
    set free {}
    foreach inst [$block getInsts] {
        if {![string match $::spare(prefix)* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} continue
        set tied 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match *_tie [[$iterm getNet] getName]])} {
                set tied 0
            }
        }
        if {$tied} {
            lappend free $inst
        }
    }
    return $free
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spares whose pins the held wires of earlier tries shut in are left out.
set excluded {}
if {[info exists ::env(ECO_EXCLUDE)] && [file exists $::env(ECO_EXCLUDE)]} {
    set file [open $::env(ECO_EXCLUDE)]
    set excluded [split [string trim [read $file]] "\n"]
    close $file
}
set free {}
foreach inst [free_spares $block $metal(cell)] {
    if {[$inst getName] ni $excluded} {
        lappend free $inst
    }
}
set changed {}
set index 0
set log [open $::env(ECO_OUT).txt w]
dict for {endpoint row} $chosen {
    lassign $row slack endpoint mode
    regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 320 "no instance $inst_name"
    }
    set sink [$inst findITerm $pin_name]
    set net [$sink getNet]
    lassign [centre $sink] x y

    # nearest free spare
    set best {}
    set best_distance {}
    foreach candidate $free {
        lassign [centre $candidate] candidate_x candidate_y
        set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 321 "no free $metal(cell) left for $endpoint"
    }
    set free [lsearch -all -inline -not -exact $free $best]

    # net -> spare -> endpoint, with the spare and its tie net open to edits while they are made
    set input [$best findITerm $metal(input)]
    set tie [$input getNet]
    set new_net [odb::dbNet_create $block metal_eco_$index]
    $best setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $input connect $net
    $sink disconnect
    $sink connect $new_net
    [$best findITerm $metal(output)] connect $new_net
    $best setDoNotTouch 1
    $tie setDoNotTouch 1
    foreach touched [list $net $new_net $tie] {
        dict set changed [$touched getName] 1
    }
    puts $log [format "%s %s %.4f %s %s %.1f" $mode $endpoint $slack [$best getName] [$net getName] \
        [expr {$best_distance / double([$block getDefUnits])}]]
    incr index
}
close $log

# The wires of every touched net go; the router draws them again.
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set file [open $::env(ECO_OUT).nets w]
puts $file [join [dict keys $changed] "\n"]
close $file

write_def $::env(ECO_OUT).def
