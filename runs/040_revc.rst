Run 040: the strips beside the SRAM columns covered
===================================================

Repair puts buffers on the nets of the pins in the strips between the die's edge and the SRAM
columns, so the spare lattice's cover now takes in every free point there too. Those points join
only the last step, which adds clusters for what the lattice leaves beyond reach, so that the
lattice itself and its 176 sites stay as in run 039. The settings are those of run 039 with this
change; they were not committed.

=============================== ============== ============== ==============
figure                          1.3 (run 032)  run 039        this run
=============================== ============== ============== ==============
spare clusters                  none           180            191
spare share, worst reach        none           3.62%, 212 um  3.80%, 139 um
clk_core tree after the tree    2.543-2.841 ns 2.637-2.872 ns 2.625-2.857 ns
clk_core insertion at ss        3.386 ns       3.478 ns       3.485 ns
skew clk_core / pair at ss      0.382 / 0.552  0.401 / 0.401  0.428 / 0.428
first, last route overflow      none, none     none, none     2 edges, 1 edge
hold buffers placed, not needed 42, 0          31, 1          22, 4
=============================== ============== ============== ==============

The spare report passed on the final layout and the trees held, but two own targets failed.
The global router's tables showed two edges over their share at the first route and one at the
last, all at the die's centre (around (1,525, 1,152) and (1,560, 1,111) um), in the area that is
the grade's tightest in every layout. And 4 of the 22 hold buffers, 18%, were needed at no
corner in either mode, against the aim of 10% at most: the first ECO round repaired hold before
it moved clk_core's early leaves and clk_cfg, so some of its buffers served clocks that then
changed. Sign-off was not run, and the database was overwritten by the next run.
