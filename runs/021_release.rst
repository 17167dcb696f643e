Run 021: clean sign-off of releases 1.0 and 1.1
===============================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone at commit ``f7dbb90``, beside
the specification's locked limits, with an empty build folder. It rebuilt release 1.0, ran its
checks and sign-off, applied ECO 1 with both patches, ran the checks on the ECO layout and the
ECO's sign-off, all under the release bars. The run took 77 minutes on eight threads::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beas_rre: 31 passed; not applicable: frozen, levels, faults

    PASS  frozen       6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       28 of 28 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1293 s
    ERROR equiv        5 of 6 items passed, 2155 s
            error registers: 356 of 9618 registers' next states are undecided: g_lane[0].u_lane.partial[103], ... and 351 more [open: tool: ...]
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL beas_rre_eco1 (not signed off): 31 passed; failed: equiv; not applicable: levels, faults
    release 1.0: own checks exit 0, sign-off exit 0
    release 1.1: own checks exit 0, sign-off exit 1

Release 1.0 passes with the release bars and its committed record, as in run 017. The ECO
stage rebuilt run 019's layout, and its figures match the record of run 019 (17 of 17). Every
check of release 1.1 passes but ``equiv``, the open ``tool:`` row of run 019, which the release
bars count as failed. Release 1.1 is therefore not signed off, and ``make signoff`` ends with
an error. The figures, paths and picture of run 019 hold for this layout. DRC density rules
were not checked, and figures that involve the SRAMs, power and IR drop are estimates.
