Run 027: clean sign-off of releases 1.0, 1.1 and 1.2
====================================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone at commit ``2ffb783``, beside the
specification's locked limits, with an empty build folder on a machine with no earlier build.
It rebuilt release 1.0 from synthesis, ran its own checks and its sign-off, applied ECO 1 and
ran its checks and sign-off, then built revision B from synthesis (``make revb``: layout, views
and its own checks) and ran its sign-off, all under the release bars, under which nothing may be
open. The run took 113 minutes on eight threads (22:38 to 00:32)::

    PASS  lock         3 of 3 items passed, 4 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  drc          3 of 3 items passed, 1604 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beas_rre: 31 passed; not applicable: frozen, levels, faults

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  frozen       6 of 6 items passed, 248 s
    PASS  drc          3 of 3 items passed, 1482 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beas_rre_eco1: 32 passed; not applicable: levels, faults

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  slack        45 of 45 items passed, 363 s
    PASS  clocks       28 of 28 items passed, 500 s
    PASS  power        6 of 6 items passed, 446 s
    PASS  mutants      2 of 2 items passed, 523 s
    PASS  rtl          7 of 7 items passed, 691 s
            note: not a full proof: 507 of 29573 compare points rest on 20000 random cycles (g_lane[0].u_lane.partial[104], ...)
    PASS  lvs          10 of 10 items passed, 841 s
    PASS  drc          3 of 3 items passed, 1355 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=5.3964e+05 wire_length_um=3.358e+06 power_mw=100.8 setup_slack_ns=0.6085 hold_slack_ns=0.013173 ...
    SIGNOFF PASS beas_rre_revb: 32 passed; not applicable: levels, faults
    release 1.0: own checks exit 0, sign-off exit 0
    release 1.1: own checks exit 0, sign-off exit 0
    release 1.2: own checks exit 0, sign-off exit 0

The three levels pass with the release bars and their committed records: each ``record`` check
compared the run's figures with ``runs/signoff.csv`` and found them alike, and each ``rebuilt``
check found the committed LEF and Liberty views equal to the rebuilt ones. Release 1.2's layout
is therefore run 026's: ``make revb-clock-report`` gave the same clock report to the
picosecond (clk_core at ss 2.969 to 3.272 ns, skew 0.303 ns; pair skew 0.303 ns), the
utilization report the same 46,972 cells and 539,638 um2, and the hold-buffer report the same
53 buffers with one needed at no corner (1.9%). The figures, paths, power breakdown and picture
of run 026 hold for it; ``make revb-picture``, drawn again from this run's final DEF, gave
run 026's picture byte for byte:

.. image:: 026_revb.png
   :width: 480

Global routes of release 1.2, from ``build/revb/flow/5_1_grt.log``: the first route ends with
one met3 gcell edge, at (1,394, 1,166) um, one track over the share kept back for detailed
routing, with free tracks left on it; the last route, of the repaired netlist from scratch, has
none. The last route's congestion report file holds the first route's marker, as the router
warns, so the figure is read from its final congestion table.

The ``rtl`` check's compare points that rest on random cycles, which vary from run to run on
the same netlists: 513 of 28,098 in release 1.0, 506 of 29,565 in release 1.1 and 507 of 29,573
in release 1.2, every one of them a bit of a lane's partial products
(``build/signoff/NAME/rtl/points.txt``). Release 1.2's mutant run noted three survivors, within
its bar: bit 2 of the peak unit's magnitude sum (``rre_peak.sv`` line 209 of the patched
sources), ``u_sequencer.edge_frac`` left without reset (``rre_sequencer.sv`` line 204), and the
condition ``resolve`` inverted in the timestamp unit (``rre_timestamp.sv`` line 255, control
sample).

Not checked in this run, as the sign-off command notes: DRC density rules, the inside of the
SRAM macros in DRC and LVS, and glitch power. Figures that involve the SRAMs, power and IR drop
rest on their typical-only model and are estimates.
