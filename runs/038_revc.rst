Run 038: three points of placement for the spares
=================================================

Runs 034 to 037 showed that the tree builder's depth, and with it the insertion delay, moves by
a level when the spares shift registers by a few sites. Three layouts of commit ``af71fa8`` were
built side by side, each into a build folder of its own at 8 threads, differing only in where
placement adds the spares (``spare(stage)``, set for each by a hook): ahead of the placement's
repair (``repair``), after it and ahead of legalization (``legalizing``), and after legalization
with every other cell locked (``legalized``). All three cover the logic and the open core between
the SRAM columns, which the repair buffers of run 037 needed, with clusters of 15 cells
(113.9 um2) on a lattice of 125 um. The ECO stage then had no step on clk_core's leaves yet.

=============================== ============== ============== ============== ==============
figure                          1.3 (run 032)  repair         legalizing     legalized
=============================== ============== ============== ============== ==============
spare clusters                  none           180            180            178
clk_core tree after the tree    2.543-2.841 ns 2.637-2.872 ns 2.637-2.872 ns 2.889-3.103 ns
clk_core depth                  6 to 8         7 to 9         7 to 9         7 to 8
clk_core insertion at ss        3.386 ns       3.485 ns       3.479 ns       3.669 ns
skew clk_core / pair at ss      0.382 / 0.552  0.511 / 0.511  0.504 / 0.504  0.344 / 0.344
first, last route overflow      none, none     none, none     none, none     none, none
=============================== ============== ============== ============== ==============

Only ``legalizing`` and ``repair`` met 3.5 ns, and neither met the pair's 0.45 ns, because
clk_core's own spread grew: its latest sinks are the SRAM clock pins, 0.13 ns after the clock's
mean, and its earliest are three leaves behind one clock gate at 2.974 ns, 0.50 ns before the
latest SRAM pin. Of the 7,641 registers, 1% arrive before 3.057 ns. ``legalizing`` was kept:
its spares move no cell ahead of repair, and the next layout narrows clk_core's spread on the
extracted wires. Sign-off was not run on these layouts.
