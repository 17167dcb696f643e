Run 005: early sign-off of the placed design
============================================

Sign-off's early run (``--early`` on ``build/beas_rre/3_place.def``) judges the constraints
against the limits in both modes, with ideal clocks. On the placed RTL it passed lock,
exceptions, constrained and the tap rule, and failed ``sdc`` on port budgets only::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 2 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: m_raw_tready, s_raw_tdata[0], s_raw_tdata[100] and 128 more: no [[timing.port]] gives input_ns

The limits give port budgets in ``func`` only, and none for the scan ports. The constraints
keep every port's delays in both modes, because ``check_setup`` counts a port without one as
open and the ``constrained`` check then fails. The budgets belong in the sign-off
configuration. With a copy of it that adds these entries (not committed here), the early run
passed all five of its checks on the same layout::

    [[timing.port]]
    name = "scan_*"
    input_pct = [0, 30]
    output_pct = [0, 30]

    [[timing.port]]
    name = "s_cir_*"
    modes = ["shift"]
    input_ns = [0.5, 7.2]
    output_ns = [0.5, 7.2]

and likewise for ``s_raw_*`` and ``m_raw_*`` (0.4 and 8.0 ns), ``s_axil_*`` and ``irq`` (0 and
13.3 ns) and ``m_res_*`` (0 and 6.0 ns) in ``shift``.

The scan ports are timed on their own chain's clock (chains 0 to 4 on ``clk_core``, 5 on
``clk_cfg``, 6 on ``clk_rx``, 7 on ``clk_fab``) at 30% of its period, in both modes.

=============  =========  ==================
check          as it is   with the entries
=============  =========  ==================
lock           pass       pass
exceptions     3 of 3     3 of 3
constrained    19 of 19   19 of 19
sdc            19 of 23   23 of 23
placement      2 of 2     2 of 2
=============  =========  ==================

Slack, clocks, electrical rules and the macro pins' transition limit are judged only by the
whole run, after routing, and were not run.
