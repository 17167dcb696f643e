# Functional ECO 1 settings, by step of the ECO stage

# patch: cone cells start at the mean place of what they connect to, over this many rounds
set eco1(place_rounds) 40
# and are then spread by the placer, with every other cell locked, to this density
set eco1(place_density) 0.45
# a signal may be taken from its own net or from a buffer this many levels behind it
set eco1(buffer_depth) 4

# New flops hang on leaf nets of their clock within this reach (um). A leaf takes new flops while
# it drives at most the tree builder's cluster size, and never more than this many new ones.
set eco1(leaf_reach) 150
set eco1(leaf_loads) $cts(cluster_size)
set eco1(leaf_extra) 4
# Only leaves whose flops see the clock by this time (ns, slow corner, mean of early and late)
# take new flops. clk_core reached 3.480 ns in release 1.0, against a limit of 3.5 ns.
set eco1(latency_ceiling) 3.35
# The other new flops get a subtree of clk_core's own buffers, up to a cluster of flops on each
# leaf and this many buffers on each buffer above, behind a stub buffer. The stub hangs on a net of
# the tree within this reach (um) whose arrival, with a stage delay for each new level, comes at
# most this much (ns) under the mean latency of the tree's flop leaves, where the flops below the
# net see the clock by the time above. No net takes more than this many subtrees.
set eco1(branch_fanout) 6
# A clkbuf_16 output reaches the 150 ps clock-pin slew limit of the typical corner at about
# 0.13 pF. Leaf nets of 28 flops spread over 200 um (width plus height) and more went above it in
# the first layout, so a new leaf takes fewer flops than the tree builder's cluster and is also
# split by span (um). Branch nets are left to the count alone, since a branch's slew moves its
# leaves' by a few ps only.
set eco1(new_leaf_loads) 20
set eco1(leaf_span) 250
set eco1(graft_reach) 800
set eco1(latency_tolerance) 0.4
set eco1(graft_extra) 1

# Clock nets above flops that saw the clock this late in release 1.0 (ns, slow corner, mean of
# early and late) have the tracks beside them cleared of every signal wire while the ECO routes,
# not only kept from new wire.
set eco1(clear_latency) 3.40

# routing: rounds of antenna repair and routing after the first detailed route
set eco1(antenna_rounds) 3

# Repair on sign-off's extraction, as in the 1.0 ECO stage
set eco1(hold_margin) $eco(hold_margin)
set eco1(delay_cell) $eco(delay_cell)
set eco1(max_rounds) $eco(max_rounds)
