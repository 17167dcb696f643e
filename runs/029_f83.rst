Run 029: first layout of the 83.2 MHz grade
============================================

The plan of run 028 in a layout: release 1.2's RTL synthesized at 12.019 ns, placed at release
1.2's density of 0.38 with power recovery only where 1.0 ns of setup is left, release 1.2's clock
trees, and power recovery at the end down to a 0.30 ns margin (``flow/f83/settings.tcl`` at commit
``c3e4d06``, ``make f83``). The sign-off run had no committed views and no row in
``runs/signoff.csv`` yet, so ``rebuilt`` and ``record`` failed; every other check passed.

.. image:: 029_f83.png
   :width: 480

Timing through the flow at ss, on the flow's own wire estimates and extraction:

============== ======== ===== ===========
stage          setup    TNS   hold
============== ======== ===== ===========
placement      +0.479   0     +0.292
clock trees    +0.251   0     -0.048
global route   +0.355   0     -0.059
============== ======== ===== ===========

Results
-------

=============================== ============== ==============
figure                          1.2 (run 026)  this run
=============================== ============== ==============
clk_core period                 13.333 ns      12.019 ns
power, workload                 100.80 mW      108.30 mW
cell area                       539,638 um2    549,174 um2
wire length                     3,357,985 um   3,399,609 um
clk_core buffers, levels        693, 8         632, 8
clk_core insertion at ss        3.272 ns       3.260 ns
skew clk_core / pair at ss      0.303 / 0.303  0.361 / 0.428
setup at ss, func (TNS)         +0.609 ns (0)  +0.652 ns (0)
hold, worst                     +0.013 ns      +0.013 ns
hold buffers placed, spare      53, 1          48, 0
first, last route overflow      1 edge, none   none, 2 edges
=============================== ============== ==============

Setup is met with more margin than release 1.2 had at 75 MHz, and the power is 9.7 mW under the
goal. The last global route, run from scratch on the repaired netlist, left two met2 gcell edges
over their share in the peak unit, at (1,835, 1,490) and (1,856, 1,504) um. Their nets are the
peak unit's history, magnitude and eligibility wires. The cells there fill only 40% of the area,
so the edges are short of tracks for wires passing through, not for cells. Detailed routing
finished without a violation, but the target is no overflow in either route.

========= ====== ========= ==================================================== ============================================
check     mode   slack     from                                                 to
========= ====== ========= ==================================================== ============================================
setup ss  func   +0.651 ns ``g_lane[2].u_lane.partial[164]``                    ``g_lane[2].u_lane.product_ti_rq[31]``
setup ss  func   +0.666 ns ``g_lane[2].u_lane.partial[164]``                    ``g_lane[2].u_lane.product_ti_rq[30]``
setup ss  func   +0.676 ns ``g_lane[0].u_lane.product_tq_ri[18]``               ``g_lane[0].u_lane.high_q[16]``
hold ff   func   +0.013 ns ``s_axil_wdata[14]``                                 ``u_regs.write_data[14]``
hold ff   shift  +0.013 ns ``s_axil_wdata[14]``                                 ``u_regs.write_data[14]``
========= ====== ========= ==================================================== ============================================

The worst setup paths still run through ten to fourteen full adders, now with 0.65 ns to spare.
The own checks of ``make f83`` passed: hold buffers, SRAM pin slew, equivalence of the final
netlist, scan shift, reset crossings, the clk_cfg window and the clock report below.

Clock report
------------

``make f83-clock-report`` on the final layout with the views' extracted wires (slow corner)::

    clock    corner     sinks     min     max    mean    skew
    clk_core slow        7657   2.899   3.260   3.056   0.361
    clk_core slow          16 macro clock pins, mean 3.088 ns, +0.033 ns from the clock's mean
    clk_cfg  slow         900   2.831   3.049   2.949   0.218
    clk_rx   slow         553   1.654   1.799   1.728   0.145
    clk_fab  slow         524   1.659   1.751   1.706   0.092
    pair clk_core and clk_cfg at slow    skew 0.428 ns, means apart -0.107 ns
    PASS skew at most 0.6 ns, insertion at most 3.50 ns, at slow, typical, fast

Sign-off
--------

``signoff run signoff/beas_rre_f83.toml`` on this layout (excerpt)::

    ERROR rebuilt      0 of 1 items passed
            error run: rebuilt.committed: there is no file views/f83/beas_rre.lef
    PASS  frozen       4 of 4 items passed
    PASS  bench        18 of 18 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       28 of 28 items passed
    PASS  power        6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1224 s
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for beas_rre_f83: run once with --record, and commit it
    figures: ... cell_area_um2=5.4917e+05 wire_length_um=3.3996e+06 power_mw=108.3 period_ns=12.019 setup_slack_ns=0.65153 hold_slack_ns=0.012894 ...
    SIGNOFF FAIL beas_rre_f83 (not signed off): 30 passed; failed: rebuilt, record; not applicable: levels, faults

Power by class: clock 10.48, sequential 16.55, combinational 20.62, macro 60.66 and leakage
0.14 mW. The macro figure holds the stated 5 mW a macro, so it is an estimate.

Next: clear the last route's two edges without giving up the clock tree (runs 030 to 032).
