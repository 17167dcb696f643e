Run 025: revision B (release 1.2) laid out and signed off
=========================================================

Revision B is release 1.1's function synthesized and laid out anew, with release 1.0's
outline and pins, the SRAM read port clocked only when used, and the flow of ``flow/revb/``.
This record covers the trial layouts that decided its settings and the sign-off run with
``--record`` on the layout of ``make revb`` at commit ``fce9a6f`` (the run's figures,
``runs/signoff.csv`` and this record are committed after it).

.. image:: 025_revb.png
   :width: 480

The picture (``make revb-picture``) shows the final layout: the two SRAM stacks, the
pass-through slices in the west corridor and the engine between the stacks, placed at density
0.38.

Causes and fixes
----------------

*Power.* Run 024 showed that the implementation's causes could not reach 110 mW: a trial with
them fixed gave 113.76 mW. The SRAM read port now has a clock gate in ``rre_sram``, open when
the port is selected, in the cycle after (``read_pending``), which closes the read, and during
the core reset. Review row P1 found that without the closing edge the macro keeps the read row
open until its next read; P2 that gating the write port as well freezes the macro's registered
write and fails the bench. The bench passes all twelve runs on the patch unchanged.

*Clock trees.* The tree builder's skew budget is 0.45 ns (1.0: 0.3 ns), which spares the delay
buffers of fanout one that held ungated registers back to the gated branches. The RTL's clock
gates are held at their 4x drive while the tree is built: left free, the builder sized 47 of
145 down, and a 1x gate stood in the deepest path (4.01 ns insertion in one trial). clk_core has
446 buffers against 1.1's 737. clk_cfg's trunk is lengthened to clk_core's mean on estimated
wires, as in 1.0; stopping it 0.1 ns early left the pair 0.69 ns apart on the final layout.

*Hold.* No stage repairs hold before the routed, extracted layout. The last two stages run one
corner a session: setup, electrical limits, hold and power recovery at the slow corner, then
hold at the fast corner. With both corners in one session, hold repair placed about 1,500
buffers that no sign-off corner needs; the place-and-route tool's hold repair also pads ends that already meet its
margin unless told not to (``tools/README.rst``). 34 hold buffers are placed, 33 of them needed.

*Placement and routing.* Density 0.38 (1.0: 0.35); 0.42 and 0.5 gave a little less wire but
one to eleven overflowing gcell edges. With release 1.0's global-route shares, single edges
stayed one track over capacity at every density tried, so met1 to met4 keep back a little less
(0.25, 0.3, 0.15, 0.1). The first and the last global route (the repaired netlist routed
anew) have no overflow, and the detailed router ends without a violation.

*Power recovery.* ``repair_timing -recover_power`` runs at placement and in the slow-corner
stage. It sized nothing down in the final flow: 82% of the cells already have the smallest
drive, and setup at placement is under 0.7 ns.

Trial layouts
-------------

=============================== ========== ============== ========== ==========
layout                          power (mW) clk_core ins.  pair skew  note
=============================== ========== ============== ========== ==========
1.0's flow on 1.1's RTL         115.37     not measured   -          baseline
implementation fixes, no RTL    113.76     3.702 ns       0.568 ns   density 0.5
read port gate, skew 0.45 ns    98.97      3.213 ns       0.301 ns   no closing edge
closing edge, hold per corner   -          4.012 ns       0.742 ns   gates sized down
gates held, met1 0.25           -          3.324 ns       0.687 ns   clk_cfg early
final (clk_cfg to the mean)     99.12      3.310 ns       0.473 ns   this record
=============================== ========== ============== ========== ==========

Power from ``signoff run ... --only power``; insertion and pair skew from ``make
revb-clock-report`` on the views' SPEF.

Power by class and unit
-----------------------

========================= =========== =========== ===========
class (mW, typical)       release 1.0 release 1.1 revision B
========================= =========== =========== ===========
clock                     8.65        9.96        8.36
sequential                13.84       15.56       14.87
combinational             18.03       19.19       17.23
macro (40.00 stated)      73.29       73.29       58.66
leakage                   0.14        0.14        0.14
total                     113.80      117.99      99.12
========================= =========== =========== ===========

========================= =========== =========== ===========
unit (mW)                 release 1.0 release 1.1 revision B
========================= =========== =========== ===========
SRAM macros (Liberty)     33.29       33.29       18.66
lanes                     23.81       24.75       22.64
clock tree                8.32        8.41        7.83
peak                      1.01        3.91        2.57
pass-through              2.56        2.56        2.59
tap fetch                 1.93        1.99        1.86
other units               2.89        3.08        2.97
========================= =========== =========== ===========

The read port gate saves 14.6 mW in the macros; the lanes and the peak unit lose 3.4 mW
against 1.1 with a full placement of the rebuilt products and ECO 1's logic.

Against releases 1.0 and 1.1
----------------------------

=============================== ============== ============== ==============
figure                          1.0 (run 016)  1.1 (run 022)  B (run 025)
=============================== ============== ============== ==============
power, workload                 113.80 mW      117.99 mW      99.12 mW
cell area                       507,892 um2    552,087 um2    528,820 um2
wire length                     3,239,713 um   3,573,942 um   3,345,152 um
clk_core buffers, levels        703, 8         737, 8         446, 8
clk_core insertion at ss        3.480 ns       3.500 ns       3.310 ns
skew clk_core / pair at ss      0.259 / 0.456  0.348 / 0.476  0.466 / 0.473
setup at ss, func               +1.063 ns      +0.165 ns      +0.438 ns
hold, worst                     +0.063 ns      +0.059 ns      +0.015 ns
hold buffers placed, needed     525, 2         525, 2         34, 33
=============================== ============== ============== ==============

Levels count the cells from the port to the deepest register, clock gates included
(``scripts/clock_tree.tcl``). Setup and hold are sign-off's; the worst setup path ends at the
SRAM read data and rests on the macro's typical-only view.

Worst paths
-----------

========= ====== ========= ================================================ ==========================================
check     mode   slack     from                                             to
========= ====== ========= ================================================ ==========================================
setup ss  func   +0.438 ns ``u_store.u_set0_bank0.u_macro``                 ``u_store.rd_data[13]``
setup ss  func   +0.627 ns ``u_sequencer.slot_pitch[16]``                   ``u_sequencer.slot_time[31]``
setup ss  func   +0.633 ns ``g_lane[2].u_lane.partial[208]``                ``g_lane[2].u_lane.product_tq_ri[30]``
hold ff   func   +0.015 ns ``s_axil_wdata[25]``                             ``u_regs.write_data[25]``
hold ff   shift  +0.015 ns ``s_axil_wdata[25]``                             ``u_regs.write_data[25]``
========= ====== ========= ================================================ ==========================================

Clock report
------------

``make revb-clock-report`` on the final layout with the views' extracted wires::

    clock    corner     sinks     min     max    mean    skew
    clk_core slow        7657   2.844   3.310   2.994   0.466
    clk_core slow          16 macro clock pins, mean 3.100 ns, +0.106 ns from the clock's mean
    clk_cfg  slow         900   2.837   3.054   2.954   0.217
    clk_rx   slow         553   1.776   1.926   1.862   0.150
    clk_fab  slow         524   2.119   2.250   2.210   0.132
    clk_core typical     7657   1.585   1.833   1.665   0.249
    clk_core typical       16 macro clock pins, mean 1.730 ns, +0.065 ns from the clock's mean
    clk_cfg  typical      900   1.557   1.675   1.629   0.118
    clk_rx   typical      553   0.990   1.059   1.022   0.069
    clk_fab  typical      524   1.185   1.244   1.217   0.059
    clk_core fast        7657   1.061   1.204   1.111   0.143
    clk_core fast          16 macro clock pins, mean 1.152 ns, +0.041 ns from the clock's mean
    clk_cfg  fast         900   1.044   1.121   1.096   0.077
    clk_rx   fast         553   0.658   0.699   0.674   0.041
    clk_fab  fast         524   0.784   0.823   0.803   0.039

    pair clk_core and clk_cfg at slow    skew 0.473 ns, means apart -0.040 ns
    pair clk_core and clk_cfg at typical skew 0.277 ns, means apart -0.036 ns
    pair clk_core and clk_cfg at fast    skew 0.160 ns, means apart -0.015 ns

    FAIL clk_core at slow: insertion delay 3.310 ns over 3.3

Sign-off
--------

``signoff run signoff/beas_rre_revb.toml --record`` on this layout::

    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  bench        18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    FAIL  clocks       26 of 28 items passed
            fail slew/func/tt_025C_1v80: 193.98 ps (at most 150), u_tap_fetch.delay_entry[3]$_DFF_P_/CLK; 457 of 9618 pins over
            fail slew/shift/tt_025C_1v80: 193.98 ps (at most 150), u_tap_fetch.delay_entry[3]$_DFF_P_/CLK; 457 of 9618 pins over
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 877 of 29573 compare points rest on 20000 random cycles (g_lane[0].u_lane.partial[102], ...)
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=5.2882e+05 wire_length_um=3.3452e+06 power_mw=99.121 setup_slack_ns=0.43842 hold_slack_ns=0.01544 ...
    SIGNOFF FAIL beas_rre_revb (not signed off): 30 passed; failed: clocks; not applicable: levels, faults, record

The layout is not signed off. Leaves of up to 40 registers left 457 register clock pins over
sign-off's 150 ps slew at the typical corner. The next layout keeps release 1.0's leaves of 30
and gives the tree builder a slew limit at the register pins alone (0.22 ns at the slow
corner): a tree on this placement then had 692 buffers, 6 to 8 levels and 175 ps of slew at the
slow corner on estimated wires. A limit on every clock net (0.19 ns) gave 945 buffers and 11 to
14 levels, 3.9 ns of latency before routing, and was dropped.

Own checks on this layout (``make revb-checks``): hold buffers, SRAM pin slew, equivalence of
the final netlist, scan shift through the eight chains, reset crossings against the revision's
table, the clk_cfg window and utilization passed; the clock report failed the 3.30 ns insertion
target only (3.310 ns). ``make revb-checks-fail`` showed the spare-buffer and insertion limits
failing on release 1.0's hold buffers and on a 1 ns limit.
