Run 028: release 1.2's final layout timed at 83.2 MHz
=====================================================

Before any layout of the 83.2 MHz grade, ``make f83-measure`` (commit ``c3e4d06``) timed
release 1.2's final database against the grade's functional constraints (``constraints/f83``)
at ss, 1.60 V, 100 C, with OCV and the grade's uncertainty, on release 1.2's extracted slow
parasitics from its hand-off views. Test ports are held off, as sign-off holds them. The script
is ``scripts/retime_measure.tcl``; ``scripts/path_classes.py`` sorts the endpoints.

From release 1.2's +0.609 ns at 75 MHz we expected about -0.67 ns (0.609 - 1.314 + 0.039 of
smaller uncertainty). The layout gives::

    setup_worst_ns -0.669
    setup_tns_ns -49.967
    hold_worst_ns 0.158            (slow corner)
    setup_failing_endpoints 188

Failing endpoints, and the worst slack of each class within 1 ns of failing (with the crossings
and SRAM reads reported on their own, since they lie further out):

====================== ======= ======== ========== ============================
path class             failing worst    TNS        endpoints within 1 ns
====================== ======= ======== ========== ============================
lane products          187     -0.669   -49.687    631
SRAM read to lanes     0       +0.412   0          18
peak                   0       +0.047   0          17
clk_core to clk_cfg    0       +3.841   0          0
ports                  0       +0.485   0          18
other (timestamp)      1       -0.268   -0.268     249
====================== ======= ======== ========== ============================

By unit, 187 of the failing endpoints are in the lanes and one is in the timestamp divider.

The three worst paths of each class, with the launch clock arrival, the data path's cell delay
(levels) and net delay, the capture clock arrival and the setup time or output budget, in ns:

======== ====== ============= ===== ======= ====== ============================================================
slack    launch cell (levels) wire  capture setup  path
======== ====== ============= ===== ======= ====== ============================================================
-0.669   3.369  11.537 (23)   0.038 3.010   0.444  ``g_lane[2].u_lane.operand_r_i[1]`` to ``partial[212]``
-0.662   3.369  11.534 (23)   0.038 3.010   0.440  ``g_lane[2].u_lane.operand_r_i[1]`` to ``partial[213]``
-0.638   3.241  11.698 (23)   0.009 2.972   0.428  ``g_lane[0].u_lane.product_first`` to ``carry_i[1]``
+0.412   3.102  4.173 (8)     0.576 2.945   0.464  ``u_set0_bank0.u_macro`` to ``u_store.rd_data[6]``
+0.705   3.102  3.893 (10)    0.582 2.944   0.444  ``u_set0_bank0.u_macro`` to ``u_store.rd_data[13]``
+0.706   3.102  3.935 (9)     0.511 2.956   0.485  ``u_set0_bank0.u_macro`` to ``u_store.rd_data[8]``
+0.047   3.245  10.981 (14)   0.008 2.912   0.432  ``u_peak.order_base[1]`` to ``u_peak.eligible[0]``
+0.096   3.247  10.928 (28)   0.002 2.910   0.436  ``u_peak.larger[46]`` to ``u_peak.magnitude[47]``
+0.189   3.247  10.834 (27)   0.002 2.910   0.437  ``u_peak.larger[46]`` to ``u_peak.magnitude[46]``
+3.841   3.129  6.763 (13)    0.125 2.884   0.682  ``u_regs.cfg_enable`` to ``u_sequencer.slot_cycles[9]``
+3.863   3.129  6.757 (13)    0.128 2.879   0.658  ``u_regs.cfg_enable`` to ``u_sequencer.slot_cycles[2]``
+3.873   3.129  6.737 (13)    0.128 2.881   0.671  ``u_regs.cfg_enable`` to ``u_sequencer.slot_cycles[3]``
+0.485   3.241  4.950 (13)    0.059 2.934   6.000  ``u_timestamp.u_fifo.read_pointer[0]`` to ``m_res_tdata[58]``
+0.493   3.241  4.942 (13)    0.059 2.934   6.000  ``u_timestamp.u_fifo.read_pointer[0]`` to ``m_res_tdata[57]``
+0.501   3.241  4.933 (13)    0.059 2.934   6.000  ``u_timestamp.u_fifo.read_pointer[0]`` to ``m_res_tdata[56]``
-0.268   3.175  11.436 (29)   0.008 2.864   0.429  ``u_timestamp.low[1]`` to ``u_timestamp.divisor[23]``
+0.017   3.175  11.128 (27)   0.008 2.864   0.452  ``u_timestamp.low[1]`` to ``u_timestamp.divisor[22]``
+0.271   3.175  10.876 (26)   0.008 2.864   0.451  ``u_timestamp.low[1]`` to ``u_timestamp.divisor[21]``
======== ====== ============= ===== ======= ====== ============================================================

The tool's net delay counts only the wire's own RC. The load of the wires shows in the cell
delays, which are almost all of every path.

Cause
-----

Every failing path is a cell path, not a wire path. The lane products run through 23 levels,
14 of them full adders (10 ``fa_1`` of 0.94 to 1.19 ns each and 4 ``fa_2`` of 0.75 ns). Release
1.2's power recovery sized 82% of the logic down to the smallest drive with a 0.45 ns margin at
75 MHz, so these chains are built of the slowest cells. The worst path also loses 0.36 ns to
skew: its launching register's clock arrives at 3.369 ns and the capturing one's at 3.010 ns.
The timestamp divider's path is the same kind, 29 levels of small cells.

Nothing here points at logic depth beyond what sizing can reach: an ``fa_2`` in place of an
``fa_1`` saves about 0.25 ns, and the worst path holds ten of them.

Plan
----

* Lane products and the timestamp divider: synthesize at 12.019 ns and size up. Power recovery
  at placement only where 1.0 ns of setup is left, not 0.5 ns, and at the end on extracted
  wires down to a 0.30 ns margin, not 0.45 ns (``flow/f83/settings.tcl``).
* Skew: keep release 1.2's trees (0.45 ns budget, leaves of 30, the register-pin slew limit)
  and read the worst paths' launch and capture arrivals on the new layout before any useful
  skew.
* Peak, SRAM reads and ports: they pass with 0.05 to 0.5 ns here; the synthesis at the new
  period and the repair at each stage cover them. The port budgets stay in ns, as locked.
* Crossings between clk_core and clk_cfg: 3.8 ns to spare, nothing to do.
* No RTL change: no class fails for logic depth.
