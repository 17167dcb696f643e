Run 014: whole sign-off in both modes
=====================================

``make signoff`` rebuilt every stage to the GDS and the views at commit ``57a6a76``, ran the
project's own checks and then the whole sign-off run, at every corner in ``func`` and ``shift``.
The layout is run 012's (picture below).

A first whole run, on the layout before it, failed two checks. ``crossings`` found 553 crossings
with no entry: the CIR FIFO's Gray pointers and words, the four reset inputs and the read side's
open flag. Each now has a ``[[crossing]]`` entry with its scheme and reason. ``lvs`` found every
cell of the GDS away from its place in the database::

    fail gds/cells: 511164 cells differ between the GDS and the database: ANTENNA_100
    (sky130_fd_sc_hd__diode_2) is not at (2016.18, 575.28) in the GDS ...

The GDS merge gave the DEF reader relative LEF paths, which it looks for beside the DEF. It read
no LEF, made every cell an empty dummy, and turned each flipped cell about its corner, so the
west macros stood outside the die. The merge now passes absolute paths. We stopped that run in
its DRC, since the GDS was wrong.

The second run passed every check that applies and failed only ``record``, because
``runs/signoff.csv`` did not exist yet::

    PASS  drc          3 of 3 items passed, 1274 s
    PASS  lvs          10 of 10 items passed, 731 s
    PASS  slack        45 of 45 items passed, 277 s
    PASS  ir           2 of 2 items passed, 395 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL beas_rre (not signed off): 29 passed; failed: record

The own checks in the same ``make signoff`` passed: clock skew and insertion at slow, typical
and fast, hold buffers, utilization, equivalence of the routed netlist, the scan shift through
all eight chains and the four-state reset check. A third run on the same layout with
``--record`` wrote ``runs/signoff.csv`` and ended::

    SIGNOFF PASS beas_rre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===========================
figure                                 run 014
=====================================  ===========================
setup slack, worst mode and corner     +0.897 ns
hold slack, worst mode and corner      +0.153 ns
clock skew at port registers           0.258 ns
clock latency                          3.068 ns
power, workload, typical corner        113.4 mW (estimate)
static IR drop, worst rail             0.31% (5.5 mV, estimate)
placed cells                           42,832
utilization, macros and taps counted   47.0%
router violations, DRC, LVS            0, clean, clean
=====================================  ===========================

Figures that involve the SRAMs rest on their typical-only model and are estimates, and so are
power and IR drop, since the macros' power is the 5 mW per macro that the specification gives.
The checks ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge, since no ECO
is frozen, no committed view is compared, the design is flat and no project fault is planted.
DRC density rules were not checked, as the sign-off command notes.

.. image:: 012_extraction.png
