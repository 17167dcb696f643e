Run 037: clusters in the slices' regions, lattice of 125 um
===========================================================

A cluster whose site lies in a slice unit's region now joins that unit's group, so that
legalization keeps it in the region. At 130 um, three port buffers at the die's edge ended
153 um from their nearest whole cluster once the cluster's cells were legalized around their
site, so the lattice reaches 125 um.

=============================== ============== ============== ==============
figure                          1.3 (run 032)  run 035        this run
=============================== ============== ============== ==============
spare clusters                  none           156            158
clk_core tree after the tree    2.543-2.841 ns 2.716-3.042 ns 2.994-3.199 ns
clk_core insertion at ss        3.386 ns       3.565 ns       3.812 ns
skew clk_core / pair at ss      0.382 / 0.552  0.383 / 0.383  0.495 / 0.495
first, last route overflow      none, none     none, 1 edge   1 edge, none
=============================== ============== ============== ==============

The slightly different placement of the spares gave a tree of depths 7 to 10. The spare report
on the final layout found two repair buffers 269 um from the nearest whole cluster, in the open
core south of the logic, where the placement had left no cell to be covered. Sign-off was not
run, the settings were not committed, and the database was overwritten by the next runs.
