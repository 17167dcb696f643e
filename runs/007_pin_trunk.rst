Run 007: trunk cell at the pin only
===================================

Run 006 missed the 3.5 ns insertion limit at the slow corner, with clk_core's trunk cell at the
die centre standing in series with the tree builder's root. Here each trunk keeps only its cell
below the north pin, fixed and kept from the tree builder, and the tree carries the clock south
from there. We also tried moving the tree's root onto the trunk's end at the centre after the
tree was built, which gave 3.58 ns, and non-default rules on half the tree, which gave 3.78 ns.
Both were dropped.

clk_cfg is still lengthened until it is no longer early against clk_core on estimated wires.
Routed wires delay clk_core about 0.2 ns more than clk_cfg, so the stage now stops at the first
cell that makes clk_cfg late rather than inside 0.12 ns early.

The figures are from the final layout after the RTL change of ``m_raw_tlast``, with every stage
rebuilt. The flow's report (``make clock-report``, extracted wires)::

    clock    corner     sinks     min     max    mean    skew
    clk_core slow        7165   2.898   3.150   3.016   0.252
    clk_core slow          16 macro clock pins, mean 2.984 ns, -0.031 ns from the clock's mean
    clk_cfg  slow         900   2.919   3.047   2.986   0.128
    pair clk_core and clk_cfg at slow    skew 0.252 ns, means apart -0.030 ns
    PASS skew at most 0.6 ns, insertion at most 3.5 ns, at slow, typical, fast

The SRAM clock pins sit within 0.03 ns of the registers' mean, so the tree builder balanced them
with the flops and they were left on it.

Sign-off's timing checks (``--only slack,electrical,clocks``) passed on this layout::

    PASS  electrical   19 of 19 items passed, 119 s
    PASS  slack        45 of 45 items passed, 119 s
    PASS  clocks       28 of 28 items passed, 240 s
    figures: period_ns=13.333 setup_slack_ns=0.93652 hold_slack_ns=0.060382

=======================================  ===========  ===========
figure                                   run 006      run 007
=======================================  ===========  ===========
setup, flow (ss and ff)                  +0.719 ns    +0.820 ns
hold, flow (ss and ff)                   +0.084 ns    +0.097 ns
setup, sign-off ss                       not run      +0.937 ns
hold, sign-off ff                        not run      +0.060 ns
clk_core insertion, ss                   3.826 ns     3.150 ns
clk_core skew, ss                        0.349 ns     0.252 ns
clk_core and clk_cfg spread, ss          0.349 ns     0.252 ns
clock slew at registers, sign-off tt     not run      141.9 ps
hold buffers, share of cell area         0.86%        0.05%
router violations                        0            0
antenna violations                       0            0
overflow over kept-back capacity         30 edges     21 edges
cells (no fill, decap or tap)            41,610       40,068
utilization, macros counted              45.8%        45.7%
=======================================  ===========  ===========

Hold at sign-off's fast corner reads 37 ps worse than the flow's, which times both corners in one
session. The clock slew at the registers is 8 ps inside sign-off's 150 ps limit at the typical
corner. The 21 edges over the kept-back capacity each have free tracks, and detailed routing
closed in five iterations. DRC, LVS, power and the rest of sign-off were not run.

.. image:: 007_pin_trunk.png
