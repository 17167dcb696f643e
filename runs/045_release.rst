Run 045: clean release run of release 1.4
==========================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit ``c10d64c`` with an empty
build folder on 15 cores, 159 minutes from 16:11 to 18:50 (UTC). It builds every level's layout, views
and own checks one after another (release 1.0, ECO 1, revision B, the 83.2 MHz grade, revision C
with its spare report, and the metal-only change on revision C), and beside those builds runs the
six sign-off runs one at a time, each as soon as its level's own checks have ended::

    SIGNOFF PASS beas_rre: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS beas_rre_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS beas_rre_revb: 32 passed; not applicable: levels, faults
    SIGNOFF PASS beas_rre_f83: 32 passed; not applicable: levels, faults
    SIGNOFF PASS beas_rre_revc: 32 passed; not applicable: levels, faults
    SIGNOFF PASS beas_rre_revc_metal: 31 passed; not applicable: rebuilt, levels, faults
    own checks of release 1.0, eco1, revb, f83, revc, revc-spare-report, revc-metal-eco: exit 0 each
    make signoff: exit 0

The builds and own checks ended after 59 minutes (17:10); from there on the sign-off runs were
the whole of the run, 25 to 26 minutes each. The largest memory in use while a sign-off
run and a build went side by side was 24.3 GB (sampled every 10 s from 16:31 to 17:00).

Under the release bars each run's ``record`` check compared its figures with
``runs/signoff.csv`` (17 of 17 items each) and each level's ``rebuilt`` compared its committed views with the
rebuilt ones (4 of 4). The six final DEFs are byte for byte those of the working build from which
runs 042 and 043 were signed off; revision C's and the metal-only change's are also those that run
044 lists (SHA-256, first 16 digits)::

    release 1.0              41f143524231f1bc
    release 1.1 (ECO 1)      a5a19d9152e56728
    release 1.2 (revision B) 79cf13201c521bd7
    release 1.3 (f83)        e5d5f47c1fd7fea3
    release 1.4 (revision C) ba1e6fb25d6039d6
    metal-only change        e11ff7a5d4ca0d3f

Revision C's flow reports from placement to the final layout (summaries, setup and hold paths,
electrical reports), its spare report and spare map, its SRAM pin and utilization reports are
byte for byte those of run 042. The pictures were not drawn again, since they are drawn from
those DEFs; run 042's picture shows the released layout:

.. image:: 042_revc.png
   :width: 480

Revision C's sign-off figures equal runs 042's and 043's::

    beas_rre_revc:       ... cell_area_um2=5.6206e+05 wire_length_um=3.4299e+06 power_mw=107.67
                         period_ns=12.019 setup_slack_ns=0.62984 hold_slack_ns=0.015091 ...
    beas_rre_revc_metal: ... cell_area_um2=5.6206e+05 wire_length_um=3.4313e+06 power_mw=107.67
                         period_ns=12.019 setup_slack_ns=0.62983 hold_slack_ns=0.016486 ...

The metal-only change has no ``[[rebuilt]]`` view, since it is not a released layout, so its
``rebuilt`` check is not applicable; its ``record`` check passed 17 of 17 items against run 043's
row. DRC took 1,465 to 1,562 s a level and LVS 897 to 969 s, side by side within each run.

A first attempt, at commit ``6d697c3`` with the sign-off runs three at a time after all builds,
did not finish: the machine's 48 GB ran out while three sign-off runs went side by side. The
kernel killed two sign-off processes (8.3 GB each, levels ``beas_rre_eco1`` and
``beas_rre_revb``) and three routing-check processes of the others (9.7 to 12.9 GB each), whose
``routing`` checks then ended in ERROR. It was stopped after about 95 minutes; its builds and own checks
had all passed and its six DEFs were the same. ``make signoff`` now runs one sign-off at a time
beside the builds (``scripts/release_signoff.sh``, commit ``c10d64c``).
