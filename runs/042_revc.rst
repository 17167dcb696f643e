Run 042: revision C, signed off
===============================

Run 041 missed the pair's 0.45 ns by 7 ps: a leaf behind a clock gate sped up once its two
siblings on the gate's net took a cell each. The step on clk_core's early leaves now measures
the leaves again after each pass, up to three passes (``cts(raise_passes)``). The layout is that
of ``make revc`` at commit ``26ee566``; ``signoff run signoff/beas_rre_revc.toml --record`` ran on
it, and again once its views were committed at ``dce1f4b``.

.. image:: 042_revc.png
   :width: 480

.. image:: 042_revc_spares.png
   :width: 480

The second picture marks the 191 spare clusters in red over the logic cells (green) and the
SRAMs (grey): a lattice over the logic and the open core between the SRAM columns, and clusters
of their own in the strips beside the columns and in the slices' regions.

============== ======== ===== ===========
stage          setup    TNS   hold
============== ======== ===== ===========
placement      +0.369   0     +0.291
clock trees    +0.222   0     -0.054
global route   +0.247   0     -0.061
power recovery +0.453   0     +0.015
hold repair    not timed      +0.020
============== ======== ===== ===========

(the flow's own estimates and extraction; hold at ff in the last row, which times the fast
corner alone.) The ECO stage
put 75 buffers in front of clk_core leaves in two passes and one ``clkbuf_4`` behind clk_cfg's
trunk. The router's final tables show no overflow at the first or the last route, the tightest
area at the die's centre at 109% and 108% of what detailed routing can fill.

Results
-------

=============================== ============== ==============
figure                          1.3 (run 032)  this run
=============================== ============== ==============
verdict                         SIGNOFF PASS   SIGNOFF PASS
setup at ss, func (TNS)         +0.929 ns (0)  +0.630 ns (0)
hold, worst at ff               +0.014 ns      +0.015 ns
power, workload                 108.04 mW      107.67 mW
cell area                       546,330 um2    562,063 um2
wire length                     3,339,534 um   3,429,905 um
clk_core after the tree         2.543-2.841 ns 2.640-3.076 ns
clk_core insertion at ss        3.386 ns       3.497 ns
skew clk_core / pair at ss      0.382 / 0.552  0.439 / 0.439
clk_cfg window at ff            38 ps early    120 ps early
hold buffers placed, spare      42, 0          39, 2 (5.1%)
first, last route overflow      none, none     none, none
spare clusters, share, reach    none           191, 3.87%, 139 um
SRAM input slew at ss           0.409 ns       0.424 ns
=============================== ============== ==============

Setup and hold are sign-off's (power is an estimate, with each SRAM at 5 mW). The insertion
delay estimated after the tree was 3.076 ns at the latest sink and 2.771 ns on the mean; on the
extracted final layout it is 3.497 and 3.169 ns, 0.42 and 0.40 ns later, including the cells that
the ECO stage added to the early leaves. The limit of 3.5 ns is met by 3 ps and the aim of 3.30 ns
is missed.

Worst paths (sign-off's timing, ``make revc-record``)::

    setup ss func
    +0.630  g_lane[3].u_lane.operand_t_i[5] -> g_lane[3].u_lane.partial[163]
            launch clock 3.379 ns, data 10.226 ns over 21 cells (largest: fa_1 1.128, fa_1 1.040, or2_2 0.986), capture clock 14.975 ns
    +0.690  g_lane[0].u_lane.operand_t_q[2] -> g_lane[0].u_lane.partial[229]
            launch clock 3.243 ns, data 10.394 ns over 20 cells (largest: fa_1 1.056, fa_1 1.001, fa_1 1.000), capture clock 15.069 ns
    +0.690  g_lane[2].u_lane.product_first -> g_lane[2].u_lane.high_i[17]
            launch clock 3.323 ns, data 10.346 ns over 23 cells (largest: sdfxtp_4 0.981, fa_1 0.956, fa_1 0.932), capture clock 15.060 ns
    hold ff func:  +0.015  s_axil_bready -> u_regs.s_axil_bvalid
    hold ff shift: +0.015  s_axil_bready -> u_regs.s_axil_bvalid

Clock report (``make revc-clock-report``, slow corner)::

    clk_core slow        7657   3.058   3.497   3.169   0.439
    clk_core slow          16 macro clock pins, mean 3.282 ns, +0.113 ns from the clock's mean
    clk_cfg  slow         900   3.076   3.245   3.196   0.168
    clk_rx   slow         553   1.695   1.869   1.786   0.174
    clk_fab  slow         524   1.656   1.783   1.698   0.127
    pair clk_core and clk_cfg at slow    skew 0.439 ns, means apart +0.026 ns

Sign-off, first run (``build/signoff/beas_rre_revc``): 30 checks passed; ``rebuilt`` failed
because the views were committed after the run had read them, and ``record`` had no row yet and
wrote them (``--record``)::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views/revc/beas_rre.lef
    PASS  frozen       4 of 4 items passed, 305 s
    PASS  slack        45 of 45 items passed, 563 s
    PASS  clocks       28 of 28 items passed, 787 s
    PASS  drc          3 of 3 items passed, 1627 s
    SIGNOFF FAIL beas_rre_revc (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record

Sign-off, second whole run with the views committed (signoff run signoff/beas_rre_revc.toml
--out build/signoff/revc_042b)::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  lvs          10 of 10 items passed, 1279 s
    PASS  drc          3 of 3 items passed, 1918 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beas_rre_revc: 32 passed; not applicable: levels, faults
