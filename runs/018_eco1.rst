Run 018: functional ECO 1 on the released layout
================================================

Release 1.1 applies the zone floor of the specification's section *Slot boundary* to release
1.0's routed database by a scripted ECO stage (``make eco1``, ``flow/eco1.mk``). The RTL and
bench changes are the patches in ``eco/``, applied to a copy in the build folder. The run is on
commit 9021121 with the patch's third version. The sign-off run on it ended in SIGNOFF FAIL,
so release 1.1 is not signed off. What failed is listed below and in ``signoff/pending``.

.. image:: 018_eco1.png
   :width: 480

The picture (``make picture-eco1``) shows the cells that the ECO added in red, released cells
in green and the macros in grey. The patch sits in the peak unit in the north-east of the
engine.

How the patch was found
-----------------------

No tool computes a functional patch. The patched RTL was synthesized with release 1.0's
script, and the registers that only the new netlist has (the 489 zone registers) were cut out
of both netlists. Equivalence between 1.0's netlist and the new one, register by register,
then named the 945 points whose next state differs (928 registers, 17 clock-gate enables) and
left none undecided. Each point's fan-in cone was taken from the new netlist back to
registers, ports and macro pins, and cut where a released gate or net computes the same
function of the same inputs (450 gates and 477 nets, proposed by random simulation and proved
by equivalence). The gates that then drove nothing were removed.

================================ =======
patch, before layout             count
================================ =======
cone cells                       5,303
new flops                        489
clock buffers of new leaves      22
released gates removed as dead   1,967
nets routed again                8,839
================================ =======

482 of the new flops hang on 22 new clock buffers tapped from an existing branch at depth 3,
and 7 on existing leaves. No clock path gains a level (new flops 7 to 8 cells from the port,
the tree's deepest flop leaves 8). The new flops join scan chains 2, 3 and 4.

The first layouts missed the insertion limit (3.655 ns) because the detailed router rerouted
released clock wires around the new ones. The route step now holds 1.0's clock wiring as
fixed wiring and keeps two tracks beside each clock wire free of new wire. None of 1.0's
1,066 clock nets changed, except three that gained pins (``reports/clock_wiring.txt``).

Before and after
----------------

=============================== ============== ==============
figure                          1.0            ECO
=============================== ============== ==============
setup, func, ss (sign-off)      +1.063 ns      +0.298 ns
hold, worst (sign-off)          +0.063 ns      -0.019 ns (ff)
clk_core insertion, ss          3.480 ns       3.473 ns
skew clk_core / pair, ss        0.259 / 0.456  0.490 / 0.490
cells synthesized               37,111         41,395
cells placed (no fill)          43,046         48,221
cell area                       507,892 um2    552,280 um2
slot / round cycles (bench)     1,078 / 17,241 1,095 (review) / 17,241
router violations, antenna      0, 0           0, 0
DRC, LVS                        clean          clean
=============================== ============== ==============

The frozen check against 1.0's DEF passed (ports, pins, pin order, outline, clock tree with
the new flops and buffers excepted): 7,124 cells added, 1,967 removed, 174 resized, 33 moved.

Sign-off
--------

``signoff run signoff/beas_rre_eco1.toml --record``::

    FAIL  slack        41 of 45 items passed
            fail hold/func/ff_n40C_1v95: -0.01901 ns (at least 0), u_peak.zone_snapshot[180]$_DFFE_PP_/Q to u_peak.history[156]$_DFF_P_/SCD; 111 of 19740 endpoints miss
    FAIL  parasitics   0 of 3 items passed
            fail ss_100C_1v60: 1506 of 51576 loaded nets have no or partial parasitics (unrouted or open?)
    ERROR power        the parasitics do not fit the layout (net u_peak.zone_snapshot\[344\]$_DFFE_PP_ not found)
    ERROR equiv        344 of 9618 registers' next states are undecided: g_lane[0].u_lane.partial[103], ...
    FAIL  goals        fail nets_rerouted: 14477 (at most 8839)
    PASS  frozen, bench, coverage, mutants, gatesim, rtl, routing, antenna, drc, lvs, clocks, sdc, ...
    SIGNOFF FAIL beas_rre_eco1 (not signed off): 25 passed; failed: equiv, power, ir, parasitics, slack, goals

The hold misses are scan paths between the new zone snapshot and the history registers, where
the ECO's own repair read +0.030 ns at the fast corner on its extraction. The parasitics miss
names new nets and clock leaves that gained pins, while routing passes, which points at the
way the held clock wiring and the new nets are put back together; it was not diagnosed. The
equivalence proof of the project's own tool on the same two netlists ended equivalent, and
sign-off's did not decide the lanes' partial sums. The goal on rerouted nets did not allow for
the 992 signal nets that the route moves off the clock tracks.

The project's own checks on the ECO layout all passed (``make eco1``): clock report, hold
buffers (0.38% placed), SRAM pin slew, utilization, equivalence of the final netlist with the
patched RTL and with the patched synthesis, scan shift through all eight chains, and the
reset-domain crossings.

Mutants
-------

The ECO's mutant run caught 27 of 30 and 19 of 20. Survivor 20 sticks bit 17 of the zone peak
at 0 in one term of the floor comparison. It shows only when one part of a far lag's sum has
bit 31 set, which needs a template near full scale and a tag of about twice it at 45 degrees
against the template. The boundary case's round 2 was added for it but does not reach it, and
a case with a full-scale template is still to be written. Survivors 1, 23 and 109 are
release 1.0's 1, 21 and 108 (run 011), renumbered by the patch.

Not run
-------

The clean ``make signoff`` from an empty build folder and the release run of release 1.1 were
not made. The new bench cases were seen failing on the 1.0 RTL in the bench's own runs (the
review run stops at record 57, round 1, slot 12, and each new round fails alone), from a
copy of the bench outside the repository.
