Run 016: clean sign-off of the closed layout, figures recorded
==============================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at commit
``be596f6``, with an empty build folder. It rebuilt every stage to the GDS and
the hand-off views, ran the project's checks, all of which passed, and then
the whole sign-off run, which passed in both modes at every corner. The
layout is the one that run 015 describes, and it came out identical to the
working build (the placed DEF and the synthesized netlist have the same
hashes). Since the changes of run 015 moved the main figures, this run wrote
``runs/signoff.csv`` anew with ``--record``; run 017 is the run against the
committed file. The picture below shows this layout.

Sign-off summary::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        18 of 18 items passed, 254 s
    PASS  slack        45 of 45 items passed, 322 s
    PASS  gatesim      24 of 24 items passed, 353 s
    PASS  ir           2 of 2 items passed, 424 s
    PASS  mutants      2 of 2 items passed, 493 s
    PASS  lvs          10 of 10 items passed, 732 s
    PASS  drc          3 of 3 items passed, 1237 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beas_rre: 30 passed; not applicable: frozen, levels, faults, record

The project's checks in the same run::

    PASS skew at most 0.6 ns, insertion at most 3.5 ns, at slow, typical, fast
    fast     clk_cfg may reach its pin 0.103 ns early to 0.249 ns late against clk_core
    PASS hold buffers at most 8.0% of the standard-cell area in each mode at every corner
    PASS every SRAM input within 0.5 ns at slow and fast
    equivalence: proved
    scan shift: PASS
    xcheck rtl: PASS
    xcheck synth: PASS
    reset crossings: PASS

Worst paths, from the sign-off run's reports (``scripts/worst_paths.py``; the
data time runs from the launching clock pin, and the largest cells on the way
are named)::

    setup, func, slow corner
    +1.063  u_tap_fetch.issue_position[1] -> g_lane[2].u_lane.operand_r_q[5]
            launch clock 3.600 ns, data 11.132 ns over 20 cells (fa_1 1.106, fa_1 1.087, buf_1 0.868), capture clock 16.615 ns
    +1.196  u_tap_fetch.issue_position[1] -> g_lane[2].u_lane.operand_r_q[4]
            launch clock 3.600 ns, data 10.957 ns over 21 cells (fa_1 1.106, fa_1 1.087, buf_2 0.788), capture clock 16.620 ns
    +1.245  g_lane[2].u_lane.operand_r_i[3] -> g_lane[2].u_lane.partial[211]
            launch clock 3.629 ns, data 11.085 ns over 22 cells (fa_2 0.939, fa_2 0.915, fa_2 0.870), capture clock 16.538 ns

    hold, func, fast corner
    +0.063  u_cfg_reset_sync.second_stage -> u_regs.read_accept
            launch clock 1.089 ns, data 0.316 ns over 2 cells (sdfrtp_1 0.184, mux2_2 0.131), capture clock 1.199 ns
    +0.063  u_cfg_reset_sync.second_stage -> u_regs.s_axil_rvalid
            launch clock 1.089 ns, data 0.316 ns over 2 cells, capture clock 1.199 ns
    +0.090  g_lane[2].u_lane.partial[2] -> g_lane[2].u_lane.product_ti_ri[2]
            launch clock 1.182 ns, data 0.194 ns over 1 cell (sdfxtp_1 0.194), capture clock 1.318 ns

    hold, shift, fast corner
    +0.090  g_lane[2].u_lane.partial[2] -> g_lane[2].u_lane.product_ti_ri[2]
    +0.091  g_lane[2].u_lane.partial[66] -> g_lane[2].u_lane.product_tq_rq[0]
    +0.091  g_lane[2].u_lane.partial[67] -> g_lane[2].u_lane.product_tq_rq[1]
            each launch clock 1.18 ns, data 0.19 ns over the flop alone, capture clock 1.32 ns

The setup paths are the lanes' operand multiply: most of the time goes in
the full-adder rows, and the capturing register's clock arrives 0.32 ns
before the launching one's (3.28 against 3.60 ns). The hold paths are flop-to-flop with no
cell between them, held up only by the 0.11 to 0.14 ns by which the capture
clock trails the launch clock (the lanes' gated branches and the read
channel's gate). In shift, ``test_mode`` bypasses the reset synchronizer, so
its path into the read channel is not timed and the lanes' partial-to-product
paths come first.

=======================================  ============  ============
figure                                   run 014       run 016
=======================================  ============  ============
setup slack, worst mode and corner       +0.897 ns     +1.063 ns
hold slack, worst mode and corner        +0.153 ns     +0.063 ns
clock latency (mean, clk_core, ss)       3.068 ns      3.358 ns
clk_core insertion delay, ss             3.208 ns      3.480 ns
clock skew at port registers             0.258 ns      0.224 ns
hold buffers, share of cell area         2.41%         0.42%
global routing overflow                  12 edges      0
worst SRAM input slew, ss                not reported  0.393 ns
power, workload, typical corner          113.4 mW      113.8 mW (estimate)
static IR drop, worst rail               0.31%         0.28% (5.1 mV, estimate)
synthesized cells                        36,252        37,111
placed cells                             42,832        43,038
utilization, macros and taps counted     47.0%         46.8%
router violations, DRC, LVS              0, clean      0, clean
=======================================  ============  ============

Figures that involve the SRAMs rest on their typical-only model and are
estimates, and so are power and IR drop, since each macro is taken at the
specification's 5 mW. The hold slack fell because hold repair now aims at
what sign-off's extraction needs rather than at 0.1 ns above it (run 015).
DRC density rules were not checked, as the sign-off command notes. The checks
``frozen``, ``levels`` and ``faults`` had nothing to judge.

.. image:: 016_signoff.png
