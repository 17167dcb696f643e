Run 031: the 83.2 MHz grade with the placer's routability target at 0.9
========================================================================

Run 030 cleared run 029's last-route overflow by spreading the whole engine, at the cost of the
clock tree. This layout keeps release 1.2's density of 0.38 and asks the placer to make room
where its own look at the routes finds demand over 90% of capacity, not 100% (commit
``8cde663``, ``flow/f83/place.tcl`` with ``-routability_target_rc_metric``). It was judged at
global routing and carried through the final stages and the own checks, but not through
sign-off.

.. image:: 031_f83.png
   :width: 480

============== ======== ===== ===========
stage          setup    TNS   hold
============== ======== ===== ===========
placement      +0.337   0     +0.281
clock trees    +0.514   0     -0.084
global route   +0.649   0     -0.117
power recovery +0.831   0     +0.012
============== ======== ===== ===========

The router's final tables show no overflow at either route; its tightest area is at (1,546,
1,132) um, at 108% and 106% of what detailed routing can fill.

=============================== ============== ============== ============== ==============
figure                          1.2 (run 026)  run 029        run 030        this run
=============================== ============== ============== ============== ==============
global route demand (tracks)    not compared   486,560        497,352        488,168
clk_core buffers, levels        693, 8         632, 8         804, 8         617, 8
clk_core insertion at ss        3.272 ns       3.260 ns       3.449 ns       3.478 ns
skew clk_core / pair at ss      0.303 / 0.303  0.361 / 0.428  0.534 / 0.573  0.341 / 0.491
setup at ss, flow's extraction  not compared   +0.383 ns      +0.298 ns      +0.831 ns
hold buffers placed, spare      53, 1          48, 0          52, 0          80, 1
first, last route overflow      1 edge, none   none, 2 edges  none, none     none, none
=============================== ============== ============== ============== ==============

Sign-off was not run on this layout, so power, wire length and sign-off's slack are not
measured. The flow's worst paths, after power recovery at the slow corner and hold repair at the
fast corner, in func (the flow does not time shift; the hold-buffer report found 79 of the 80
buffers needed at the fast corner in both modes)::

    +0.831  g_lane[0].u_lane.carry_i[0] -> g_lane[0].u_lane.high_i[16]
            launch clock 3.484 ns, data 10.374 ns over 20 cells (largest: fa_1 0.963, sdfxtp_1 0.838, fa_2 0.823), capture clock 15.113 ns
    +0.854  u_peak.abs_q[13] -> u_peak.zone_peak[3]
            launch clock 3.501 ns, data 9.901 ns over 31 cells (largest: fa_1 1.376, buf_4 0.751, sdfxtp_1 0.702), capture clock 14.697 ns
    +0.859  g_lane[3].u_lane.product_ti_ri[19] -> g_lane[3].u_lane.high_i[17]
            launch clock 3.486 ns, data 10.163 ns over 22 cells (largest: fa_1 0.987, fa_1 0.979, fa_1 0.952), capture clock 14.939 ns
    hold ff func: +0.011  s_axil_wdata[29] -> u_regs.write_data[29]

Clock report (``make f83-clock-report``, slow corner)::

    clk_core slow        7657   3.137   3.478   3.335   0.341
    clk_core slow          16 macro clock pins, mean 3.305 ns, -0.029 ns from the clock's mean
    clk_cfg  slow         900   2.987   3.161   3.075   0.174
    clk_rx   slow         553   1.765   1.832   1.808   0.066
    clk_fab  slow         524   1.596   1.689   1.631   0.094
    pair clk_core and clk_cfg at slow    skew 0.491 ns, means apart -0.260 ns
    PASS skew at most 0.6 ns, insertion at most 3.50 ns, at slow, typical, fast

The tree has run 029's size and depth, and on the placement's wire estimates its latest register
is at 3.046 ns against run 029's 2.957 ns; on the routed and extracted wires it grows to 3.478 ns,
22 ps inside the limit. Setup gains 0.45 ns in the flow. The insertion margin is too thin to
release, so run 032 gives the placer the router's own capacities instead of a lower target.
