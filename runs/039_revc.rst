Run 039: clk_core's early leaves delayed on the extracted wires
===============================================================

Run 038's ``legalizing`` layout met the insertion limit but not the pair's 0.45 ns, because
clk_core itself spread over 0.504 ns, from three leaves behind one clock gate at 2.974 ns to the
SRAM clock pins at 3.478 ns. Its first ECO round now measures every clk_core sink on the
extracted wires and puts a clock buffer in front of each leaf whose registers arrive more than
0.40 ns before the latest sink, of the size that brings them nearest that floor from above
(``raise_early_leaves`` in ``flow/revc/eco.tcl``). The SRAM pins end the latest branches, so
this narrows the spread without moving its end. clk_cfg is balanced after it. The last stages
also keep 0.5 ns of setup at power recovery, for the aim of +0.5 ns at sign-off. The layout is
that of commit ``af71fa8`` (``make revc``); everything before the ECO stage equals run 038's
``legalizing`` layout.

The ECO stage put 23 buffers in front of leaves whose registers arrived between 2.974 and
3.078 ns, and one ``clkbuf_4`` behind clk_cfg's trunk, which left the pair's means 0.062 ns apart
on its extraction. Setup repair ran in both rounds, from +0.321 ns to +0.481 ns on the flow's
extraction.

=============================== ============== ============== ==============
figure                          1.3 (run 032)  run 038        this run
=============================== ============== ============== ==============
clk_core insertion at ss        3.386 ns       3.479 ns       3.478 ns
skew clk_core / pair at ss      0.382 / 0.552  0.504 / 0.504  0.401 / 0.401
first, last route overflow      none, none     none, none     none, none
=============================== ============== ============== ==============

Every own check passed (``make revc``), but the spare report did not: one slew buffer that
repair put into the west strip between the die's edge and the SRAM column, at (110, 1,440) um,
lies 212 um from the nearest whole cluster, since the lattice covered only the logic and the
open core between the SRAM columns. Sign-off was not run, and the database was overwritten by
the next run.
