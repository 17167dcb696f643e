Run 046: revision C1, the write channel's reset mended in metal
===============================================================

On revision C's RTL the register write channel took a write on the third ``clk_cfg`` edge after
a short ``rst_cfg_n`` pulse, the edge on which the synchronous copy of the register reset
cleared the handshake and the staging bytes, so the write landed nowhere and got no response.
``s_axil_bvalid`` also stayed high for two or three edges of a reset, and a response that was
waiting at a short pulse showed after the release with no write outstanding. The bench's new
directed run (``+test=rst_cfg_write``, ``revc1/tb.patch``) fails on that RTL at 12.019 and
13.333 ns with::

    BENCH FAIL rst_cfg_n pulse with no clk_cfg edge, 0.500 ns after a rising edge, access in
    cycle 1: the write after the release: 0x10 reads 0x00001000, expected 0x00000100

A copy of the bench that went on after a failure counted 78 of the 84 trials failing: the write
lost after an answer (6), a write never answered (12), BVALID high during ``rst_cfg_n`` (48,
every eight-cycle reset among them) and a stale response (12).

Fix
---

``revc1/rtl.patch`` holds off ``write_start`` while ``rst_cfg_sync_n`` or ``rst_cfg_q_n`` is low,
and the top gates ``s_axil_bvalid`` with the same two signals. All 84 trials then pass at both
periods; ``awready`` first rises on the fifth ``clk_cfg`` edge after the release in every shape
and ``arready`` on the third. ``flow/revc1/patch.tcl`` makes the change on run 042's final
database from spare cluster ``c187``, 90 um from the touched cells::

    gate write_closed spare_c187_0 sky130_fd_sc_hd__nand2_1 A sync B copy
    gate start_n spare_c187_4 sky130_fd_sc_hd__inv_2 A start
    gate start_open spare_c187_2 sky130_fd_sc_hd__nor2_1 A start_n B write_closed
    gate response_n spare_c187_1 sky130_fd_sc_hd__nand2_1 A response B response
    gate response_open spare_c187_3 sky130_fd_sc_hd__nor2_1 A response_n B write_closed
    move u_regs.u_write_capture_gate.u_cell/GATE _01529_ -> eco_start_open
    move _67424_/A _01529_ -> eco_start_open
    move output436/A net435 -> eco_response_open

The ten touched nets were routed on met1 to met3 at the first try with every other net held,
666 um of wire and no router violation, in 18 seconds for the whole change.

.. image:: 046_revc1.png
   :width: 480

The picture shows the routed area around the cluster and the cells whose pins moved, below the
register port at the north edge.

Sign-off
--------

The first whole run (commit ``4fbcb6a``) failed two checks. ``equiv`` compared the layout with a
fresh synthesis of the mended RTL and left 351 of the lanes' partial-product registers
undecided, since that synthesis builds them anew. ``rtl`` reported the reset of
``u_regs.response_valid`` unlike the layout's: the layout keeps the flop's name
``u_regs.s_axil_bvalid``, which in that RTL named the gated port instead. The RTL then kept the
flop's name and moved the gate to the top (``f35fbf5``), and ``files.synth`` became the grade's
synthesized netlist with the same five gates added as new cells by the same script, proved equal
to the mended RTL by ``make revc1-equiv-synth``. The second run passed ``rtl`` (539 of 29,573
points on 20,000 random cycles, the lanes' products as in revision C) but stopped reading that
netlist at an ``assign`` whose net shared its name with a new cell. With the cells renamed
(``bb4d936``), ``--only size,equiv,gatesim,rtl --record`` passed:

::

    PASS  size         2 of 2 items passed, 10 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  gatesim      24 of 24 items passed, 365 s
    PASS  rtl          7 of 7 items passed, 497 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=42114

The second whole run's other checks passed on the same layout, among them::

    PASS  frozen       9 of 9 items passed
          base_layers, ports, pins, pin_order, outline: 0 changes
          via3, met4, via4, met5: 0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 10
    PASS  bench        18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed

The own checks (``make revc1``) pass: the final netlist is proved equal to the mended RTL, the
eight chains shift, hold buffers and SRAM slews are within their limits, the clock report gives
3.497 ns of insertion and 0.439 ns of pair skew as in revision C, and the reset-crossing check
accepts the two new crossings of ``rst_cfg_sync_n`` into ``write_accept`` and the write capture
gate under the rows of ``constraints/reset_crossings_revc1.tsv``.

=============================== ============== ==============
figure                          run 042        this run
=============================== ============== ==============
setup at ss (sign-off)          +0.6298 ns     +0.6298 ns
hold at ff, worst (sign-off)    +0.0151 ns     +0.0148 ns
power, workload                 107.67 mW      107.67 mW
wire length                     3,429,905 um   3,430,400 um
``s_axil_bvalid`` clock to out  3.93 ns ss,    4.68 ns ss,
(Liberty, least load)           1.42 ns ff     1.64 ns ff
=============================== ============== ==============

Not checked: a ``rst_cfg_n`` assertion at the very ``clk_cfg`` edge that starts a write, which a
zero-delay run cannot place; the reset-crossing table gives the argument that either outcome is
whole.
