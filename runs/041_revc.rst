Run 041: met3's kept-back share at global routing, clock edits first
====================================================================

Run 040 had the spare cover and the trees it needed, but missed two own targets. Global routing
now keeps back 12% of met3 for detailed routing instead of 15% (``flow/revc/grt.tcl`` reads
``grt(route_adjustments)``; placement still keeps back the grade's shares, so its result is run
040's). The first ECO round moves clk_core's early leaves and clk_cfg before it repairs, so that
hold repair sees the clocks as they stay. The layout is that of ``make revc`` with these settings,
committed at ``26ee566`` together with the next run's change.

=============================== ============== ============== ==============
figure                          1.3 (run 032)  run 040        this run
=============================== ============== ============== ==============
clk_core insertion at ss        3.386 ns       3.485 ns       3.471 ns
skew clk_core / pair at ss      0.382 / 0.552  0.428 / 0.428  0.457 / 0.457
first, last route overflow      none, none     2 edges, 1 edge none, none
tightest area, first / last     103% / 103%    108% / 105%    109% / 108%
hold buffers placed, not needed 42, 0          22, 4          38, 3 (7.9%)
spare share, worst reach        none           3.80%, 139 um  3.81%, 139 um
=============================== ============== ============== ==============

Every own check passed and the router's tables show no overflow; the tightest area at the die's
centre reads 109% and 108% of what detailed routing can fill, and detailed routing finished
without a violation. The pair missed 0.45 ns by 7 ps: one leaf behind a clock gate, at 3.014 ns,
had been above the floor when its two siblings on the gate's net took a cell each, and the
lighter load then made it faster. Sign-off was not run.
