Run 032: the 83.2 MHz grade, signed off
=======================================

Runs 030 and 031 cleared run 029's last-route overflow but each lengthened the clock tree. The
cause in run 029 was a mismatch of capacities: the placer judged its routes against every
track, while the global router keeps back 25, 30, 15 and 10% of met1 to met4 for detailed
routing. In this layout the placer keeps back the same shares (``flow/f83/place.tcl``), at
release 1.2's density of 0.38, so it makes room where the router will be short and nowhere else.
The layout is that of ``make f83`` at commit ``43a44d3``; ``signoff run
signoff/beas_rre_f83.toml --record`` ran on it with its views committed at ``6435429``.

.. image:: 032_f83.png
   :width: 480

============== ======== ===== ===========
stage          setup    TNS   hold
============== ======== ===== ===========
placement      +0.369   0     +0.291
clock trees    +0.344   0     -0.050
global route   +0.683   0     -0.053
power recovery +0.690   0     +0.022
============== ======== ===== ===========

The router's final tables show no overflow at the first or the last route, with 2% less demand
than run 029 (477,553 tracks against 486,560). The tightest area is at (1,546, 1,132) um, near
the die's centre, at 103% of what detailed routing can fill at both routes; the peak unit's
edges of run 029 are clear.

Results
-------

=============================== ============== ============== ============== ============== ==============
figure                          1.2 (run 026)  run 029        run 030        run 031        this run
=============================== ============== ============== ============== ============== ==============
clk_core period                 13.333 ns      12.019 ns      12.019 ns      12.019 ns      12.019 ns
power, workload                 100.80 mW      108.30 mW      not run        not run        108.04 mW
cell area                       539,638 um2    549,174 um2    not run        not run        546,330 um2
wire length                     3,357,985 um   3,399,609 um   not run        not run        3,339,534 um
clk_core buffers, levels        693, 8         632, 8         804, 8         617, 8         628, 8
clk_core insertion at ss        3.272 ns       3.260 ns       3.449 ns       3.478 ns       3.386 ns
skew clk_core / pair at ss      0.303 / 0.303  0.361 / 0.428  0.534 / 0.573  0.341 / 0.491  0.382 / 0.552
setup at ss, func (TNS)         +0.609 ns (0)  +0.652 ns (0)  +0.298 ns (0)  +0.831 ns (0)  +0.929 ns (0)
hold, worst                     +0.013 ns      +0.013 ns      +0.014 ns      +0.011 ns      +0.014 ns
hold buffers placed, spare      53, 1          48, 0          52, 0          80, 1          42, 0
first, last route overflow      1 edge, none   none, 2 edges  none, none     none, none     none, none
=============================== ============== ============== ============== ============== ==============

Setup and hold of runs 030 and 031 are the flow's, on its own extraction; the other columns'
are sign-off's. This layout meets every limit of the grade with setup +0.929 ns and 9.96 mW
under the power goal. The clk_core insertion delay of 3.386 ns meets the 3.5 ns limit and misses
the 3.30 ns aim, which only run 029 reached, with its overflow. The pair skew of 0.552 ns leaves
the clk_cfg window at the fast corner 0.038 ns early to 0.215 ns late, narrower than release
1.2's. No useful skew was used: setup needs none.

========= ====== ========= ==================================================== ============================================
check     mode   slack     from                                                 to
========= ====== ========= ==================================================== ============================================
setup ss  func   +0.929 ns ``g_lane[1].u_lane.product_ti_ri[19]``               ``g_lane[1].u_lane.high_i[17]``
setup ss  func   +0.950 ns ``u_peak.abs_q[30]``                                 ``u_peak.snapshot[389]``
setup ss  func   +0.958 ns ``u_peak.abs_q[30]``                                 ``u_peak.snapshot[387]``
hold ff   func   +0.014 ns ``s_axil_wdata[19]``                                 ``u_regs.write_data[19]``
hold ff   shift  +0.014 ns ``s_axil_wdata[19]``                                 ``u_regs.write_data[19]``
========= ====== ========= ==================================================== ============================================

The lanes' worst path now runs through ``fa_2`` cells (0.86 ns and less) where run 028 found
``fa_1`` of 0.94 to 1.19 ns. The own checks of ``make f83`` passed: hold buffers (42 placed, all
needed at the fast or typical corner, 0.03% of the cell area), SRAM pin slew (worst 0.409 ns at
ss, an estimate), equivalence of the final netlist with the RTL, scan shift through the eight
chains, reset crossings against release 1.2's table, the clk_cfg window, utilization (47.5%
final) and the clock report below.

Clock report
------------

``make f83-clock-report`` on the final layout with the views' extracted wires::

    clock    corner     sinks     min     max    mean    skew
    clk_core slow        7657   3.004   3.386   3.127   0.382
    clk_core slow          16 macro clock pins, mean 3.189 ns, +0.062 ns from the clock's mean
    clk_cfg  slow         900   2.835   3.020   2.945   0.186
    clk_rx   slow         553   1.700   1.870   1.789   0.170
    clk_fab  slow         524   1.653   1.717   1.692   0.065
    clk_core typical     7657   1.655   1.890   1.734   0.235
    clk_core typical       16 macro clock pins, mean 1.784 ns, +0.050 ns from the clock's mean
    clk_cfg  typical      900   1.557   1.656   1.617   0.099
    clk_rx   typical      553   0.946   1.014   0.971   0.068
    clk_fab  typical      524   0.913   0.975   0.937   0.062
    clk_core fast        7657   1.095   1.252   1.152   0.158
    clk_core fast          16 macro clock pins, mean 1.185 ns, +0.033 ns from the clock's mean
    clk_cfg  fast         900   1.045   1.107   1.084   0.062
    clk_rx   fast         553   0.627   0.665   0.639   0.037
    clk_fab  fast         524   0.609   0.652   0.625   0.043

    pair clk_core and clk_cfg at slow    skew 0.552 ns, means apart -0.182 ns
    pair clk_core and clk_cfg at typical skew 0.333 ns, means apart -0.117 ns
    pair clk_core and clk_cfg at fast    skew 0.208 ns, means apart -0.068 ns

    PASS skew at most 0.6 ns, insertion at most 3.50 ns, at slow, typical, fast

Sign-off
--------

``signoff run signoff/beas_rre_f83.toml --record`` (excerpt)::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  frozen       4 of 4 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  bench        18 of 18 items passed, 162 s
    PASS  slack        45 of 45 items passed, 334 s
    PASS  power        6 of 6 items passed, 377 s
    PASS  clocks       28 of 28 items passed, 461 s
    PASS  mutants      2 of 2 items passed, 504 s
            note: survivor 1 (all): ...rre_peak.sv:209: bit 2 of '{1'b0, a[10:0]} + {1'b0, half_b[10:0]}' inverted, in the logic of u_peak.magnitude
    PASS  rtl          7 of 7 items passed, 620 s
            note: not a full proof: 537 of 29573 compare points rest on 20000 random cycles (g_lane[0].u_lane.partial[104], ...)
    PASS  lvs          10 of 10 items passed, 810 s
    PASS  drc          3 of 3 items passed, 1232 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=5.4633e+05 wire_length_um=3.3395e+06 power_mw=108.04 period_ns=12.019 setup_slack_ns=0.9291 hold_slack_ns=0.014307 ...
    SIGNOFF PASS beas_rre_f83: 31 passed; not applicable: levels, faults, record

The bench ran at ``+period_ns=12.019``: a round takes 17,241 cycles (207.2 us) and the longest
slot 1,095 cycles. Power by class: clock 10.55, sequential 16.45, combinational 20.38, macro
60.66 (of which 40.00 stated, 5 mW a macro) and leakage 0.14 mW; the macro figure makes the
total an estimate. Static IR drop 0.30%, clock-pin slew 124 ps at the typical corner.

The mutant sample leaves the same survivors as release 1.2's run 027, since the RTL is the same:
the peak unit's low sum (proved equivalent by ``make peak-sum-mutant``), the EDGE_FRAC shadow's
reset and the timestamp unit's further flag (``make survivor-tests``, which shows that neither
changes a record). Not run in this record: a clean release run of all four levels.
