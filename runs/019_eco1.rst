Run 019: functional ECO 1, second layout
========================================

Run 018's ECO layout failed sign-off on parasitics, power, IR, hold, equivalence and the goal
on rerouted nets. This run repairs the causes in the ECO stage and lays the patch out again on
release 1.0's database. Every check of sign-off passes but one: equivalence of the lanes'
partial products, which the sign-off command does not decide and which stays open as a
``tool:`` row in ``signoff/pending``. The figures come from ``make eco1`` and
``signoff run signoff/beas_rre_eco1.toml --record`` at commit b8bfd6f.

.. image:: 019_eco1.png
   :width: 480

The picture (``make picture-eco1``) marks the 5,573 cells that the ECO added in red, over the
released cells in green and the SRAMs in grey.

Causes and fixes
----------------

*Names.* The patch created its cells and nets with plain brackets
(``u_peak.zone_snapshot[355]$_DFFE_PP_``), while the layout keeps the released names escaped.
DEF reads a plain bracket as a bus bit, so sign-off's extraction and its netlist named 970 cells
and nets apart: 1,506 nets read as open, power and IR stopped, and hold at the fast corner read
-0.019 ns on nets without their wire load. The patch step now renames its cells and nets to the
escaped form and stops if a plain bracket is left.

*Clock-pin slew.* With the parasitics read, the clocks check found 91 new flops at 204 ps of
clock slew at the typical corner, against 150 ps. Their leaf buffers (clkbuf_16) drove 28 to
29 flops spread over up to 470 um (width plus height), about 0.19 pF. New leaves now take at
most 20 flops and are split where their flops spread over 250 um. A first try that also split
the branch nets by span gave three subtrees and lighter stages. The new flops then saw the clock
0.4 to 0.5 ns before their neighbours, and repair added 1,373 hold and 1,295 setup buffers, over
the goals. That setting was dropped. The subtree now has 37 buffers on one branch at depth 3, and
the worst clock-pin slew at typical reads 139 ps in the project's own timing.

*Synthesis.* The patched RTL is synthesized with release 1.0's operator choices, taken from a
rerun of 1.0's synthesis whose netlist must equal the released one byte for byte. The patch
shrank from 5,303 to 5,038 cone cells. It did not give the lanes the released gates (see
*Open* below).

*Goals.* The frozen check counts a net as rerouted when its wiring differs at all, new and
removed nets included. The bound now counts the patch's nets, the nets of the dead gates and
the nets that the route moves off the held clock tracks. All goals were set from this patch
before its layout (``signoff/beas_rre_eco1.toml``).

Patch
-----

============================== =======
patch, before layout           count
============================== =======
cone cells                     5,038
new flops                      489
clock buffers of new leaves    37
released gates removed as dead 1,988
nets routed again              8,522
============================== =======

The cones were found as in run 018: equivalence between 1.0's netlist and the new one,
register by register, named 945 differing points (928 registers, 17 clock-gate enables), and
each point's fan-in cone was taken from the new netlist and cut where a released gate or net
computes the same function (461 gates and 437 nets). 482 new flops hang on the new subtree
below ``clknet_3_7__f_clk_core_trunk_0_out`` and 7 on two existing leaves. No clock path gains
a level (new flops 7 to 8 cells from the port, the tree's deepest flop leaf at 8).

Before and after
----------------

=============================== ============== ==============
figure                          1.0 (run 016)  ECO (this run)
=============================== ============== ==============
setup, func, ss (sign-off)      +1.063 ns      +0.431 ns
hold, worst (sign-off)          +0.063 ns      +0.029 ns (ff)
clk_core insertion, ss          3.480 ns       3.469 ns
skew clk_core / pair, ss        0.259 / 0.456  0.393 / 0.446
cells synthesized               37,111         40,588
cells placed (no fill)          43,038         48,126
cell area                       507,892 um2    552,275 um2
hold buffers placed             0.42%          0.38%
slot / round cycles (bench)     1,078 / 17,241 1,095 / 17,241
router violations, antenna      0, 0           0, 0
DRC, LVS                        clean          clean
=============================== ============== ==============

The frozen check against 1.0's DEF passed (ports, pins, pin order, outline, clock tree with
the new flops and buffers excepted).

Worst paths at sign-off: setup at ss in ``func``, and hold at ff in each mode.

========= ====== ========= =============================================== ==================================
check     mode   slack     from                                            to
========= ====== ========= =============================================== ==================================
setup ss  func   +0.431 ns ``u_tap_fetch.issue_position[1]``               ``g_lane[2].u_lane.operand_r_q[5]``
setup ss  func   +0.439 ns ``u_peak.magnitude[27]``                        ``u_peak.zone_snapshot[70]``
setup ss  func   +0.446 ns ``u_peak.magnitude[27]``                        ``u_peak.zone_snapshot[234]``
hold ff   func   +0.029 ns ``u_peak.zone_abs_q[14]``                       ``u_peak.larger[12]``
hold ff   shift  +0.029 ns ``u_peak.zone_abs_q[14]``                       ``u_peak.larger[12]``
========= ====== ========= =============================================== ==================================

Sign-off
--------

``signoff run signoff/beas_rre_eco1.toml --record`` (35 minutes)::

    PASS  frozen       6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       28 of 28 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 508 of 29565 compare points rest on 20000 random cycles (g_lane[0].u_lane.partial[104], ...)
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    OPEN  equiv        5 of 6 items passed
            error registers: 356 of 9618 registers' next states are undecided: g_lane[0].u_lane.partial[103], ... and 351 more
    figures: ... cell_area_um2=5.5227e+05 power_mw=117.01 setup_slack_ns=0.43082 hold_slack_ns=0.028911 ...
    SIGNOFF OPEN beas_rre_eco1 (not signed off): 30 passed; open: equiv; not applicable: levels, faults, record

The goals read 7,051 cells added (at most 7,233), 1,988 removed (1,988), 162 resized (278), 32
moved (50) and 14,362 nets rerouted (14,963); slot 1,095 and round 17,241 cycles. The mutants
check caught 28 of 30 (survivors 1 and 23, release 1.0's 1 and 21 of run 011) and 19 of 20 in
control logic (survivor 109, release 1.0's 108). Survivor 20 of run 018 is caught by the review
run's new full-scale zone step. The figures went into ``runs/signoff.csv``.

Open
----

The equivalence check proves every output, clock, reset and macro input of the ECO netlist
against the patched synthesis, and 9,262 of its 9,618 registers. It leaves the next state of
356 registers undecided, all ``g_lane[*].u_lane.partial[*]``: the lanes' 8-bit partial
products, which hold the block's latest paths. The ECO keeps release 1.0's gates for them,
since their function did not change, while every synthesis of the patched RTL builds them in
other gates. Counted by cell type, 136 to 398 of about 800 cells differ in each lane's group
of four products, with or without release 1.0's operator choices, and a trial synthesis of
1.0's RTL with only the tap fetch patched still moved 98 to 164 of them. The check's SAT
sweep stops at its conflict limit on such multiplier bits. The same ABC commands on the
check's own miter, run alone without its time limit, had not ended after 89
minutes, when it was stopped. The project's register-by-register proof of the same two netlists
(``make eco1-equiv-netlist``) ends equivalent, and sign-off's ``rtl`` check proves the ECO
netlist against the patched RTL, with 508 of its compare points on 20,000 random cycles. The
item stays open as a ``tool:`` row, so release 1.1 is not signed off.
