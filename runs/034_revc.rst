Run 034: first layout of revision C
===================================

Revision C is the 83.2 MHz grade with spare clusters. Before this layout, the trees of runs 029
and 032 were compared stage by stage (``scripts/clock_wires.tcl``, ``make f83-clock-wires``, and
the per-level tables below) to find why similar trees came out of routing 0.1 to 0.2 ns apart.

Cause of the late trees
-----------------------

The growth from the tree builder's estimate to the extracted layout is the same in both runs,
+0.37 ns on clk_core's mean and +0.14 to +0.15 ns on clk_cfg's. The maximum differs because
it sits at whichever branch ends latest, in both runs the SRAM clock pins, and the latest
registers grow by +0.24 to +0.50 ns depending on their branch. Between the tree and the final
layout no tree cell was resized or removed.

========= ========= ==================== ==================== ==================== ====================
run       clock     after the tree       global route         routed, extracted    final
========= ========= ==================== ==================== ==================== ====================
029       clk_core  2.688 / 2.957 ns     2.779 / 3.021 ns     3.056 / 3.260 ns     3.056 / 3.260 ns
029       clk_cfg   2.813 / 2.914 ns     2.865 / 2.969 ns     2.946 / 3.047 ns     2.949 / 3.049 ns
032       clk_core  2.748 / 2.936 ns     2.838 / 3.045 ns     3.127 / 3.386 ns     3.127 / 3.386 ns
032       clk_cfg   2.796 / 2.853 ns     2.845 / 2.934 ns     2.945 / 3.020 ns     2.945 / 3.020 ns
========= ========= ==================== ==================== ==================== ====================

(mean / latest sink at ss, registers and SRAM clock pins.) The extracted wires of the upper tree
levels carry 1.36 to 1.50 times the capacitance of the placement estimate, 29% of it coupling,
and the leaf nets 1.17 to 1.21 times. The wires are not longer than they need to be: routed
length over the pins' spanning tree is 0.96 for the upper levels and 0.97 for the leaves, and the
upper levels run 96% on met3 and met4. Each of clk_core's eight or nine levels slows by about
0.05 ns under the heavier load and the slower edge from the level above, +0.35 ns of cell delay
and +0.05 ns of wire delay along a path. clk_cfg's latency is half delay cells on its trunk,
which drive a few microns of wire, so it grows far less, and the pair drifts apart by 0.23 ns in
both runs. The tree stage balanced the pair on the estimate, in steps of a whole delay cell.

Routed clock wires of run 032 (``make f83-clock-wires``)::

    clock     level   nets   wire_um   met1    met2    met3    met4   vias   hpwl   rmst
    clk_core  upper    236    77.9k    1.3k    1.5k   39.1k   36.0k   3878   1.08   0.96
    clk_core  leaf     460   120.3k   46.5k   57.6k   13.6k    2.5k  19570   1.46   0.97
    clk_cfg   upper     72     7.3k    0.4k    0.6k    4.1k    2.2k    654   1.07   0.96
    clk_cfg   leaf      75    12.2k    6.1k    5.1k    0.8k    0.1k   2323   1.45   0.95

This layout acted on it in two ways: the upper levels of every tree were routed at twice the
spacing (a non-default rule on the 287 nets that drive only clock buffers), and clk_cfg was
balanced against clk_core in the first ECO round on the extracted wires, by cells behind its
trunk cell (``flow/revc/eco.tcl``). The spares were placed after the second global placement,
ahead of repair, on a lattice of 130 um over the placed logic.

Results
-------

The layout is that of commit ``f0c1c80`` (``make revc``). Its databases were overwritten by the
next runs, so no picture is kept; the figures are from the flow's logs and own reports, and
``signoff run signoff/beas_rre_revc.toml --only logic,timing``.

=============================== ============== ==============
figure                          1.3 (run 032)  this run
=============================== ============== ==============
spare clusters                  none           156
clk_core tree after the tree    2.543-2.841 ns 2.911-3.134 ns
clk_core depth                  6 to 8         7 to 9
clk_core insertion at ss        3.386 ns       3.762 ns
skew clk_core / pair at ss      0.382 / 0.552  0.423 / 0.423
first, last route overflow      none, none     3 edges, none
setup / hold (sign-off timing)  +0.929 / +0.014 +0.875 / +0.018
=============================== ============== ==============

The pair skew met its aim: clk_cfg's means came within 0.074 ns of clk_core's. The spacing rule
took only 2% off the upper levels' capacitance, measured as above: on met3 no upper wire keeps a
neighbour within 0.6 um, but run 032's upper wires had an adjacent-track neighbour along only 2%
of their length, since their coupling is to wires 1 to 2 um away and on the layers above and
below, and met4's tracks already stand 0.62 um apart. Its met3 tracks cost three gcell edges at
the first route. The tree itself came out one level deeper than run 032's, with 0.3 ns more
latency on the estimate, so insertion rose to 3.762 ns. The logic and timing groups of sign-off
passed, so the spare cells and their ties raise no structure, equivalence or timing fault;
scan-shift and the reset-crossing check needed a spare prefix to leave the spare flops out.
