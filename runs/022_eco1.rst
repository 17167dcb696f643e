Run 022: functional ECO 1, third layout
=======================================

Runs 019 and 021 passed every sign-off check of release 1.1 but equivalence, which left the
lanes' 356 undecided partial-product registers as a ``tool:`` row. In this run the ECO takes
those products' cones from the patched synthesis as well, so that both netlists build them
alike. Equivalence then passes in two minutes, and the sign-off run with ``--record`` at
commit 332c5df (layout of ``make eco1``; the views, goals and this record are committed after it) ends with every
check passing. The pending row is removed.

.. image:: 022_eco1.png
   :width: 480

The picture (``make picture-eco1``) marks the 16,367 cells that the ECO added in red, over the
released cells in green and the SRAMs in grey. The four large red groups are the lanes' products.

Causes and fixes
----------------

*Equivalence.* Every synthesis of the patched RTL builds the lanes' products in other gates than
release 1.0, and the sign-off check does not decide such multiplier bits against each other.
The patch script now takes a list of registers whose cones it builds as the new netlist does,
though their logic is unchanged (``flow/eco1_rebuilt.txt``: ``g_lane*.u_lane.partial[*``).
Released gates of the same cell and the same inputs are reused; a function match is not, since
that would bring the released multipliers back. 1,039 of the 1,040 registers needed new gates,
10,774 of them, and the check then proved all 9,618 registers in 120 s.

*Clock insertion delay.* The rebuilt products rerouted about 22,000 nets through the lanes.
The held clock nets are special wires during the route, and new signal wires took the next met1
and met2 tracks beside them, which release 1.0's router had left nearly free (55 um and 105 um
beside one leaf of lane 2, against 5 um and 2 um). clk_core's insertion delay at ss rose from
3.469 ns to 3.506 ns, over the 3.5 ns limit. The clock nets above the latest flops now keep two
met1 and met2 tracks on each side free of new wire while the patch routes. Guarding every clock
net so left the router 1,100 violations that it could not mend, and with one track the second
track took twice release 1.0's wire. Where the guard leaves the router short of tracks, the
route and repair steps now mend the violations once more without it (three shorts in the first
repair round). The insertion delay reads 3.500 ns. The rest of the rise against run 019 comes
from ground capacitance of the denser wiring around the lanes' leaf and branch nets (29.9 to
33.6 fF on the latest leaf), which the guards do not reach.

*Smaller rebuild, rejected.* Rebuilding only the 356 registers that the check had left
undecided (6,424 cells) gave 3.542 ns insertion delay in a trial layout, so the whole set stays.

*Match step.* In one trial the equivalence run of the match step left 45 product registers
undecided, on the same inputs that it had decided before, and the patch then took no function
match at all (13,100 cone cells in place of 11,467). The match step only needs its probes, so
it now cuts every register out of that proof: 473 probes differ and none is undecided, in one
second, and the patch is the same as in the layout of this run.

Patch
-----

============================== =======
patch, before layout           count
============================== =======
cone cells                     15,817
of them for the products       10,774
new flops                      489
clock buffers of new leaves    34
released gates removed as dead 12,685
nets routed again              21,737
============================== =======

The changed points were found as before (945: 928 registers and 17 clock-gate enables), their
cones cut where a released gate or a proven net computes the same (590 gates and 436 nets), and
the product registers added. The goals in ``signoff/beas_rre_eco1.toml`` were set from these
figures after the patch step and before the route, fill and repair steps. No clock path gains a
level (new flops 7 to 8 cells from the port, the tree's deepest flop leaf at 8).

Before and after
----------------

=============================== ============== ============== ==============
figure                          1.0 (run 016)  run 019        this run
=============================== ============== ============== ==============
setup, func, ss (sign-off)      +1.063 ns      +0.431 ns      +0.165 ns
hold, worst (sign-off)          +0.063 ns      +0.029 ns (ff) +0.059 ns (ff)
clk_core insertion, ss          3.480 ns       3.469 ns       3.500 ns
skew clk_core / pair, ss        0.259 / 0.456  0.393 / 0.446  0.348 / 0.476
cells placed (no fill)          43,038         48,126         48,653
cell area                       507,892 um2    552,275 um2    552,090 um2
wire length                     not recorded   3,466,285 um   3,573,941 um
hold buffers placed             0.42%          0.38%          0.38%
router violations, antenna      0, 0           0, 0           0, 0
DRC, LVS                        clean          clean          clean
equivalence (sign-off)          pass           356 undecided  pass
=============================== ============== ============== ==============

The frozen check against 1.0's DEF passed. The goals read 18,240 cells added (at most 21,242),
12,685 removed (12,685), 210 resized (817), 30 moved (50) and 42,007 nets rerouted (46,049).

Worst paths at sign-off: setup at ss in ``func``, and hold at ff in each mode. The latest paths
are the rebuilt products again, as in release 1.0, with 0.9 ns less slack: their new gates were
placed around the released cells rather than by a full placement.

========= ====== ========= =============================================== ==================================
check     mode   slack     from                                            to
========= ====== ========= =============================================== ==================================
setup ss  func   +0.165 ns ``g_lane[2].u_lane.operand_t_i[8]``             ``g_lane[2].u_lane.partial[48]``
setup ss  func   +0.167 ns ``g_lane[2].u_lane.operand_t_q[3]``             ``g_lane[2].u_lane.partial[80]``
setup ss  func   +0.192 ns ``g_lane[1].u_lane.operand_t_i[3]``             ``g_lane[1].u_lane.partial[147]``
hold ff   func   +0.059 ns ``u_peak.zone_abs_i[16]``                       ``g_lane[2].u_lane.operand_first``
hold ff   shift  +0.059 ns ``u_peak.zone_abs_i[16]``                       ``g_lane[2].u_lane.operand_first``
========= ====== ========= =============================================== ==================================

Sign-off
--------

``signoff run signoff/beas_rre_eco1.toml`` on this layout, before the views were committed,
failed only ``rebuilt`` and ``record`` (the wire length moved from run 019's). The run with
``--record`` after the views were committed::

    PASS  rebuilt      4 of 4 items passed
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  frozen       6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       28 of 28 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 506 of 29565 compare points rest on 20000 random cycles (g_lane[0].u_lane.partial[104], ...)
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1240 s
    PASS  goals        8 of 8 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=5.5209e+05 wire_length_um=3.5739e+06 power_mw=117.99 setup_slack_ns=0.16476 hold_slack_ns=0.058635 ...
    SIGNOFF PASS beas_rre_eco1: 31 passed; not applicable: levels, faults, record

Not run in this record: the clean ``make signoff`` with the release bars, which is run 023.
