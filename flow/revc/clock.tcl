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

# A leaf net reaches a register, a macro or a clock gate rather than only clock buffers.
proc clock_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match $::cts(buffer_pattern) [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
