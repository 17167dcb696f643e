Run 017: release 1.0 sign-off
=============================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone at commit
``b930582``, the release commit, with an empty build folder and the
``runs/signoff.csv`` that run 016 wrote. It rebuilt every stage, the
project's checks all passed, and the sign-off run with the release bars,
under which nothing may be open, passed and compared the figures with the
committed record::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        18 of 18 items passed, 150 s
    PASS  slack        45 of 45 items passed, 300 s
    PASS  ir           2 of 2 items passed, 482 s
    PASS  lvs          10 of 10 items passed, 758 s
    PASS  drc          3 of 3 items passed, 1276 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beas_rre: 31 passed; not applicable: frozen, levels, faults
    own checks exit 0, sign-off exit 0

The final DEF is byte for byte the one of run 016, so the figures, the worst
paths and the picture of run 016 hold for this layout too; the GDS differs
only in bytes that the merge writes anew each time. The commits after
``b930582`` change documents alone. The checks ``frozen``, ``levels`` and
``faults`` had nothing to judge, DRC density rules were not checked, and
figures that involve the SRAMs, power and IR drop are estimates, as in run
016.
