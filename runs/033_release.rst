Run 033: clean release run of release 1.3
=========================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit ``e61aa52`` with an empty
build folder, 152 minutes on 15 cores (a CI run shared them for its first 15 minutes). It builds
and signs off all four levels in turn, each with its own checks first::

    SIGNOFF PASS beas_rre: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS beas_rre_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS beas_rre_revb: 32 passed; not applicable: levels, faults
    SIGNOFF PASS beas_rre_f83: 32 passed; not applicable: levels, faults
    release 1.0: own checks exit 0, sign-off exit 0
    release 1.1: own checks exit 0, sign-off exit 0
    release 1.2: own checks exit 0, sign-off exit 0
    release 1.3: own checks exit 0, sign-off exit 0

Under the release bars every level's ``record`` check compared its figures with
``runs/signoff.csv`` (17 of 17 items each) and ``rebuilt`` compared its committed views with the
rebuilt ones (4 of 4). Release 1.3's figures equal run 032's::

    figures: ... cell_area_um2=5.4633e+05 wire_length_um=3.3395e+06 power_mw=108.04 period_ns=12.019 setup_slack_ns=0.9291 hold_slack_ns=0.014307 ...

The rebuilt final DEF of release 1.3 is byte for byte run 032's, and so are its clock report and
its hold-buffer report; the picture was not drawn again, since it is drawn from that DEF. DRC
took 1,561 to 1,592 s a level.

Sign-off's ``rtl`` check left 513, 506, 507 and 537 of its compare points to random simulation in
releases 1.0 to 1.3, all of them the lanes' partial products; the ``equiv`` check proves every
point against each synthesized netlist. The mutant samples leave the survivors that run 032
lists.
