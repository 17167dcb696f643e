# Clock tree edits shared by the tree stage and the ECO stage of revision C

# Moves every load of a net behind a new buffer at a place, and returns the buffer's output net.
proc buffer_loads {net master name x y} {
    set block [$net getBlock]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $out
        }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    return $out
}

# Takes a buffer of buffer_loads out again: its loads go back to its input net.
proc unbuffer_loads {inst} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $in
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
