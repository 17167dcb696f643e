Run 035: revision C without the spacing rule, upper levels of one cell size
===========================================================================

Run 034's spacing rule cut little capacitance and cost three gcell edges at the first route, so
it was taken off. Its tree was one level deeper than run 032's: the tree builder's own report
gave 2.911 to 3.134 ns and depths of 7 to 9. Trials of the tree stage alone on run 034's
placement (``clock_tree_synthesis`` with other settings, judged on the tree builder's report)
showed that a larger sink cluster, a looser skew bound and building without timing did not reduce the
depth, and that upper levels of ``clkbuf_16`` alone, with the leaves as before, gave
depths of 6 to 8 and 2.716 to 3.042 ns. This layout uses that, and the clk_cfg trim of the ECO
stage now takes a cell out again when it overshoots. The settings were not committed; they are
described here.

=============================== ============== ============== ==============
figure                          1.3 (run 032)  run 034        this run
=============================== ============== ============== ==============
clk_core tree after the tree    2.543-2.841 ns 2.911-3.134 ns 2.716-3.042 ns
clk_core insertion at ss        3.386 ns       3.762 ns       3.565 ns
skew clk_core / pair at ss      0.382 / 0.552  0.423 / 0.423  0.383 / 0.383
first, last route overflow      none, none     3 edges, none  none, 1 edge
=============================== ============== ============== ==============

The pair's means ended 0.048 ns apart. Insertion missed 3.5 ns by 0.065 ns, and one met3 edge
at the die's centre, at (1,559, 1,138) um, was one track over at the last route. That area is
the grade's tightest (103% in run 032, 107% here), where through-routes cross rather than
where cells crowd: the 40 um windows around it hold 0.30 to 0.39 of cells. More rounds of the
global router did not clear it. The database was overwritten by the next run, so no picture is
kept, and sign-off was not run.
