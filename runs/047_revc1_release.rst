Run 047: revision C1 rebuilt from a clean clone and signed off under the release bars
=====================================================================================

In a fresh clone with an empty build folder, ``make revc1`` at commit ``f35fbf5`` built release
1.0's floorplan, the 83.2 MHz grade's synthesis and floorplan, revision C, and revision C1 with
its views and own checks in 9.5 minutes (04:46 to 04:55 UTC), exit 0. After ``bb4d936`` it built
the synthesized netlist of the change again and ran the own checks again, exit 0. Revision C's
final DEF is byte for byte the one of runs 042 and 045 (SHA-256 ``ba1e6fb25d6039d6...``), revision
C1's is the one that run 046 signed off (``a19e03ada63e7106...``), and the four committed views
in ``views/revc1/`` equal the rebuilt ones.

``signoff run signoff/beas_rre_revc1.toml --release`` then ran in that clone at commit ``512b9ce``
(design and flow files of ``bb4d936``, with run 046's figures in ``runs/signoff.csv``), 34
minutes from 05:19 to 05:53::

    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 795 of 29573 compare points rest on 20000 random cycles
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS beas_rre_revc1: 32 passed; not applicable: levels, faults

CI (``.ci/run`` with an empty ``HOME``) passed in a fresh clone of ``512b9ce`` in 19 minutes
beside this run, with the early sign-off run on all seven levels.

Not run: the whole ``make signoff SIGNOFF_ARGS=--release`` of all seven levels, whose seven
sign-off runs go one at a time (about three hours). The other six levels' design and flow files
are those that run 045 signed off.
