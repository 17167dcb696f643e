Run 023: clean sign-off of releases 1.0 and 1.1
===============================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone at commit ``4145ef2``, beside
the specification's locked limits, with an empty build folder. It rebuilt release 1.0, ran its
checks and sign-off, applied ECO 1 with both patches, ran the checks on the ECO layout and the
ECO's sign-off, all under the release bars. The run took 63 minutes on eight threads::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beas_rre: 31 passed; not applicable: frozen, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  bench        18 of 18 items passed, 162 s
    PASS  frozen       6 of 6 items passed, 211 s
    PASS  slack        45 of 45 items passed, 336 s
    PASS  clocks       28 of 28 items passed, 440 s
    PASS  mutants      2 of 2 items passed, 505 s
    PASS  drc          3 of 3 items passed, 1194 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beas_rre_eco1: 32 passed; not applicable: levels, faults
    release 1.0: own checks exit 0, sign-off exit 0
    release 1.1: own checks exit 0, sign-off exit 0

Both levels pass with the release bars and their committed records. The ECO stage rebuilt the
layout of run 022 byte for byte (the same SHA-256 of ``6_final.def``), with the same patch of
15,817 cone cells, so the figures, paths and picture of run 022 hold for it. DRC density rules
were not checked, and figures that involve the SRAMs, power and IR drop are estimates.
