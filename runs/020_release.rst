Run 020: first clean sign-off of releases 1.0 and 1.1
=====================================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone at commit ``105d984`` with an
empty build folder. It rebuilt release 1.0 from synthesis to the hand-off views, ran the
project's checks and 1.0's sign-off, then applied ECO 1 to the rebuilt layout (``make
eco1``), ran the checks on the ECO layout and the ECO's sign-off, all with the release bars,
under which nothing may be open. The run took 77 minutes on eight threads::

    SIGNOFF PASS beas_rre: 30 passed; not applicable: lock, frozen, levels, faults
    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/eco1/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
    ERROR equiv        5 of 6 items passed, 1991 s
    SIGNOFF FAIL beas_rre_eco1 (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, equiv, power, ir, goals, record; not applicable: lock, levels, faults
    release 1.0: own checks exit 0, sign-off exit 0
    release 1.1: own checks exit 0, sign-off exit 1

Release 1.0 passed again with its committed record (17 of 17 figures), as in run 017. The
``lock`` check had nothing to judge, since the clone did not lie beside the specification's
locked limits.

The ECO stage rebuilt run 019's layout exactly (its final DEF equals run 019's byte for byte),
and its own checks passed. But ``make eco1`` applied only the RTL patch, so a clean build had no
patched testbench, and every check that runs the bench failed with the power, IR and goal
items that rest on it. The build folder of runs 018 and 019 had the bench applied from earlier
targets, which hid this. Commit ``f7dbb90`` makes ``make eco1`` apply both patches (run 021).
The equivalence item is the open ``tool:`` row of run 019, which the release bars do not allow.
