Run 026: revision B with leaves of 30 and a slew limit at the register pins
===========================================================================

Run 025's layout of revision B failed sign-off on one item: 457 register clock pins had more
than 150 ps of slew at the typical corner, because the tree's leaves held up to 40 registers.
This layout keeps release 1.0's leaves of 30 registers and gives the tree builder a slew limit
at the register pins alone, 0.22 ns at the slow corner, of which it aims at four fifths
(``flow/revb/settings.tcl``; the option is the tool's, in ``tools/pnr_hook.tcl``). Everything
else is run 025's flow. The layout is that of ``make revb`` at commit ``36bbb0e``, built in a
clean clone; the sign-off run with ``--record`` at commit ``ec46eb4`` used release 1.0's layout
as built at commit ``4ecbb2d`` for the frozen check, whose scripts are unchanged since.

.. image:: 026_revb.png
   :width: 480

Trials on run 025's placement, judged on the tree and on the global routes:

================================ ======== ====== ============= ============== ===============
tree                             buffers  levels latency (est) slew, register grt latency max
================================ ======== ====== ============= ============== ===============
leaves of 40 (run 025)           445      6-8    2.56-2.72 ns  239 ps         2.85 ns
leaves of 30, no limit           496      4-6    2.26-2.61 ns  325 ps         2.75 ns
limit on every clock net 0.19 ns 945      11-14  3.60-3.90 ns  170 ps         not routed
limit on every clock net 0.23 ns 742      9-10   2.99-3.20 ns  194 ps         3.34 ns
limit at register pins 0.22 ns   692      6-8    2.59-2.76 ns  175 ps         2.91 ns
================================ ======== ====== ============= ============== ===============

A limit on every clock net forces short wires at every level and deepens the tree; one at the
register pins alone shortens only the leaves.

Results
-------

=============================== ============== ============== ============== ==============
figure                          1.0 (run 016)  1.1 (run 022)  run 025        this run
=============================== ============== ============== ============== ==============
power, workload                 113.80 mW      117.99 mW      99.12 mW       100.80 mW
cell area                       507,892 um2    552,087 um2    528,820 um2    539,638 um2
wire length                     3,239,713 um   3,573,942 um   3,345,152 um   3,357,985 um
clk_core buffers, levels        703, 8         737, 8         446, 8         693, 8
clk_core insertion at ss        3.480 ns       3.500 ns       3.310 ns       3.272 ns
skew clk_core / pair at ss      0.259 / 0.456  0.348 / 0.476  0.466 / 0.473  0.303 / 0.303
clock-pin slew at tt            pass           pass           194 ps, fail   pass
setup at ss, func               +1.063 ns      +0.165 ns      +0.438 ns      +0.609 ns
hold, worst                     +0.063 ns      +0.059 ns      +0.015 ns      +0.013 ns
hold buffers placed, needed     525, 2         525, 2         34, 33         53, 52
first, last route overflow      none, none     not measured   none, none     1 edge, none
=============================== ============== ============== ============== ==============

The tree costs 1.7 mW more than run 025's (247 more buffers), and the power stays 9.2 mW under
the goal. The worst setup paths are the lanes' products again, with 0.44 ns more slack than in
release 1.1:

========= ====== ========= ================================================ ==========================================
check     mode   slack     from                                             to
========= ====== ========= ================================================ ==========================================
setup ss  func   +0.609 ns ``g_lane[2].u_lane.operand_r_i[1]``              ``g_lane[2].u_lane.partial[212]``
setup ss  func   +0.616 ns ``g_lane[2].u_lane.operand_r_i[1]``              ``g_lane[2].u_lane.partial[213]``
setup ss  func   +0.638 ns ``g_lane[0].u_lane.product_first``               ``g_lane[0].u_lane.carry_i[1]``
hold ff   func   +0.013 ns ``s_axil_bready``                                ``u_regs.s_axil_bvalid``
hold ff   shift  +0.013 ns ``s_axil_bready``                                ``u_regs.s_axil_bvalid``
========= ====== ========= ================================================ ==========================================

The own checks of ``make revb-checks`` all passed on this layout: hold buffers (53 placed, one
needed at no corner, 1.9%), SRAM pin slew, equivalence of the final netlist with the RTL, scan
shift through the eight chains, reset crossings against the revision's table, the clk_cfg
window (0.094 ns early to 0.164 ns late at the fast corner), utilization (47.4% final) and the
clock report below. The first global route left one gcell edge one track over its capacity,
which stays open; the last route has none.

Clock report
------------

``make revb-clock-report`` on the final layout with the views' extracted wires::

    clock    corner     sinks     min     max    mean    skew
    clk_core slow        7657   2.969   3.272   3.093   0.303
    clk_core slow          16 macro clock pins, mean 3.076 ns, -0.018 ns from the clock's mean
    clk_cfg  slow         900   2.971   3.088   3.039   0.117
    clk_rx   slow         553   1.761   1.956   1.879   0.194
    clk_fab  slow         524   1.671   1.758   1.709   0.087
    clk_core typical     7657   1.646   1.819   1.716   0.174
    clk_core typical       16 macro clock pins, mean 1.714 ns, -0.002 ns from the clock's mean
    clk_cfg  typical      900   1.634   1.699   1.672   0.065
    clk_rx   typical      553   0.983   1.064   1.025   0.082
    clk_fab  typical      524   0.928   1.010   0.954   0.082
    clk_core fast        7657   1.089   1.201   1.139   0.112
    clk_core fast          16 macro clock pins, mean 1.137 ns, -0.002 ns from the clock's mean
    clk_cfg  fast         900   1.094   1.142   1.123   0.048
    clk_rx   fast         553   0.646   0.698   0.673   0.051
    clk_fab  fast         524   0.618   0.673   0.636   0.055

    pair clk_core and clk_cfg at slow    skew 0.303 ns, means apart -0.054 ns
    pair clk_core and clk_cfg at typical skew 0.186 ns, means apart -0.045 ns
    pair clk_core and clk_cfg at fast    skew 0.112 ns, means apart -0.016 ns

    PASS skew at most 0.6 ns, insertion at most 3.30 ns, at slow, typical, fast

Sign-off
--------

``signoff run signoff/beas_rre_revb.toml --record`` on this layout, with its views committed::

    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  bench        18 of 18 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 1 (all): rre_peak.sv:209: bit 2 of '{1'b0, a[10:0]} + {1'b0, half_b[10:0]}' inverted, in the logic of u_peak.magnitude
    PASS  slack        45 of 45 items passed
    PASS  clocks       28 of 28 items passed
    PASS  power        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 880 of 29573 compare points rest on 20000 random cycles (g_lane[0].u_lane.partial[102], ...)
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 3071 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=5.3964e+05 wire_length_um=3.358e+06 power_mw=100.8 setup_slack_ns=0.6085 hold_slack_ns=0.013173 ...
    SIGNOFF PASS beas_rre_revb: 31 passed; not applicable: levels, faults, record

Power by class: clock 9.81, sequential 14.96, combinational 17.37, macro 58.66 (18.66 of Liberty
and 40.00 stated) and leakage 0.14 mW. By unit: lanes 22.83, SRAM macros 18.66, clock tree 9.30,
peak 2.58, pass-through 2.53, tap fetch 1.89 mW (``scripts/power_breakdown.py``).

Not run in this record: a clean ``make signoff SIGNOFF_ARGS=--release`` of release 1.2. The
mutant survivor is one of the sample of 30 drawn over all modules, within the bar; it lies in
the peak unit's magnitude sum, which the locked bench does not reach at that bit.
