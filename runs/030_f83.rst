Run 030: the 83.2 MHz grade at placement density 0.36
======================================================

Run 029 left two met2 gcell edges over their share at the last global route, in the peak unit,
where cells fill only 40% of the area. This layout spreads the whole engine a little, at a
placement density of 0.36 against 0.38, and keeps everything else of run 029 (commit
``6f1c185``, ``make f83`` into a build folder of its own). It was judged at global routing and
carried through the final stages and the own checks, but not through sign-off: its clock tree
settled the choice first.

.. image:: 030_f83.png
   :width: 480

============== ======== ===== ===========
stage          setup    TNS   hold
============== ======== ===== ===========
placement      +0.539   0     +0.297
clock trees    +0.668   0     -0.080
global route   +0.295   0     -0.104
power recovery +0.298   0     +0.024
============== ======== ===== ===========

The router's final tables show no overflow at the first or the last route. Its tightest area
moved to (1,559, 1,104) um, near the die's centre, at 110% and 109% of what detailed routing
can fill, with no edge counted over.

=============================== ============== ============== ==============
figure                          1.2 (run 026)  run 029        this run
=============================== ============== ============== ==============
cell area after global route    not compared   584,151 um2    580,893 um2
global route demand (tracks)    not compared   486,560        497,352
clk_core insertion at ss        3.272 ns       3.260 ns       3.449 ns
skew clk_core / pair at ss      0.303 / 0.303  0.361 / 0.428  0.534 / 0.573
setup at ss, flow's extraction  not compared   +0.383 ns      +0.298 ns
hold buffers placed, spare      53, 1          48, 0          52, 0
first, last route overflow      1 edge, none   none, 2 edges  none, none
=============================== ============== ============== ==============

Sign-off was not run on this layout, so power, wire length and sign-off's slack are not
measured. The worst paths below are the flow's, after power recovery at the slow corner and
after hold repair at the fast corner, on its own extraction, in func; the flow does not time
shift, and the hold-buffer report found each of the 52 placed buffers needed at the fast corner
in both modes::

    +0.298  g_lane[1].u_lane.operand_r_i[13] -> g_lane[1].u_lane.partial[229]
            launch clock 3.226 ns, data 10.748 ns over 23 cells (largest: fa_1 1.140, fa_1 0.932, fa_1 0.921), capture clock 14.710 ns
    +0.300  g_lane[1].u_lane.product_ti_ri[19] -> g_lane[1].u_lane.high_i[17]
            launch clock 3.251 ns, data 10.554 ns over 22 cells (largest: fa_1 0.925, fa_2 0.892, fa_2 0.800), capture clock 14.536 ns
    +0.302  g_lane[1].u_lane.operand_r_i[5] -> g_lane[1].u_lane.partial[213]
            launch clock 3.223 ns, data 10.757 ns over 22 cells (largest: fa_1 1.131, fa_1 1.109, fa_1 1.047), capture clock 14.719 ns
    hold ff func: +0.014  s_axil_araddr[1] -> u_regs.read_addr[6]

Clock report (``make f83-clock-report``, slow corner)::

    clk_core slow        7657   2.915   3.449   3.097   0.534
    clk_core slow          16 macro clock pins, mean 3.147 ns, +0.050 ns from the clock's mean
    clk_cfg  slow         900   2.876   3.030   2.957   0.153
    clk_rx   slow         553   1.639   1.857   1.757   0.218
    clk_fab  slow         524   1.580   1.727   1.612   0.146
    pair clk_core and clk_cfg at slow    skew 0.573 ns, means apart -0.140 ns
    PASS skew at most 0.6 ns, insertion at most 3.50 ns, at slow, typical, fast

The overflow is gone, but the wider engine costs 2% more routing demand, 172 more clock buffers
(804 for clk_core), 0.19 ns of insertion delay, which misses the 3.30 ns aim, and skew near the
0.6 ns limit. A change that makes room only where the router is short should keep run 029's tree
(run 031).
