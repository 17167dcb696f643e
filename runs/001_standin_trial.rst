Run 001: the flow on a stand-in netlist
=======================================

Before the units landed, we ran synthesis through placement on a small stand-in for the top
(eight SRAM wrappers in a store, a Gray-pointer crossing into ``clk_core``, two pass-through
slices, a multiply-accumulate and a register bank, 3,200 cells). It is not part of the
repository. Its timing says nothing about the design, but it showed four faults in the flow.

Cause and fix
-------------

Pins of the pass-through ran past the corridor. Each group's stretch of edge is its pin count
at 0.92 um plus 10 um, and with a 20 um inset the 131 ``s_raw_*`` pins reached 160.6 um, past
the corridor's east side at 160.1 um. The inset is now 10 um, which ends them at 150.6 um.

The slices' registers left their regions. The scan swap makes each scan flop a new instance,
and the new instance lost its region, so the registers of both slices gathered at mid-height
beside the ``clk_fab`` pin. The swap now carries the region and group over.

Sign-off's early run refused the ``clk_fab`` clock group, since ``clk_fab`` meets no other
domain and the group matched no path::

    FAIL  exceptions   2 of 3 items passed
          fail paths: 1 of 9 exceptions match no path in any mode: set_clock_groups at constraints/beas_rre_common.sdc:77

The group is gone. The same run failed the scan ports in ``func`` and every functional port in
``shift``, because the limits give port budgets in ``func`` only. The constraints keep those
delays, since ``check_setup`` needs them, and the budgets belong in the sign-off configuration.

The CI check was seen to fail on a bad input. A copy of the constraints with ``m_res_ready`` in
place of ``m_res_tready`` gave::

    ci_checks: FAIL func constraints: [WARNING STA-0366] port 'm_res_ready' not found.
    ci_checks: FAIL func check_setup is not clean
    [ERROR FLW-0040] ci_checks: 3 failures in func

and ``make check-floorplan-fails`` turns one west macro to ``N``, which the floorplan check
refuses (``FAIL  west stack is MY``).

Results
-------

=====================  =========  =========
figure                 before     after
=====================  =========  =========
raw pins' east end     160.6 um   150.6 um
slice flops in region  0 of 260   260 of 260
early exceptions       2 of 3     3 of 3
=====================  =========  =========

Placement, equivalence of the placed and stitched netlist with the stand-in RTL, and the CI
checks passed. Routing, the clock tree and IR drop were not run.
