Run 043: a metal-only change on revision C
==========================================

``make revc-metal-eco`` takes run 042's signed-off database and raises its worst hold endpoints
at the fast corner with spare cells and metal alone (``flow/revc_metal.mk``, scripts
``flow/revc/metal_*.tcl`` and ``scripts/def_splice.py``, commit ``dce1f4b``). The six worst
endpoints of each mode on the views' fast extraction were the same registers in ``func`` and
``shift``, all behind AXI4-Lite inputs with zero minimum input delay. Each took the nearest free
``dlygate4sd3_1`` of a cluster, 25 to 178 um away::

    endpoint                              hold before  spare           old net   distance
    u_regs.s_axil_bvalid/D                +0.0039 ns   spare_c187_12   _35166_    25.2 um
    u_regs.write_strb[2]/D                +0.0044 ns   spare_c187_11   net61      78.5 um
    u_regs.write_data[0]/D                +0.0066 ns   spare_c176_12   net27     131.7 um
    u_regs.write_data[27]/D               +0.0072 ns   spare_c177_11   net46     164.9 um
    u_regs.write_data[29]/D               +0.0073 ns   spare_c177_12   net48     178.4 um
    u_regs.write_strb[1]/D                +0.0075 ns   spare_c176_11   net60     150.4 um

The 15 touched nets (six old nets, six new ones and the three clusters' tie nets) lost their
wires and were routed in a scratch session where the other 51,045 nets were held as special
wires, on met1 to met3, at the first try, with no router violation (1,612 um of wire). No held
spare's pin was shut in.

.. image:: 043_revc_metal.png
   :width: 480

The picture shows the routed area around the six spares and their endpoints, near the register
port at the north edge.

Sign-off
--------

``signoff run signoff/beas_rre_revc_metal.toml`` passed every check but ``record``, which had no
row for the level yet. The whole run with ``--record`` then gave SIGNOFF PASS and wrote the
level's rows to ``runs/signoff.csv``::

    PASS  frozen       9 of 9 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beas_rre_revc_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check against run 042's final layout::

    base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0
    layer/via3 0 changes, layer/met4 0, layer/via4 0, layer/met5 0
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 15

The changed nets' wiring in the DEF runs on ``met1``, ``met2`` and ``met3`` with ``L1M1_PR``,
``M1M2_PR`` and ``M2M3_PR`` vias: the masks changed are ``li1`` (the vias' landing pads on cell
pins), ``mcon``, ``met1``, ``via``, ``met2``, ``via2`` and ``met3``. No other net's wiring differs.

=============================== ============== ==============
figure                          run 042        this run
=============================== ============== ==============
hold at ff, worst (sign-off)    +0.0151 ns     +0.0165 ns
setup at ss (sign-off)          +0.6298 ns     +0.6298 ns
power, workload                 107.67 mW      107.67 mW
wire length                     3,429,905 um   3,431,300 um
hold at the six endpoints (ff)  +0.004 to      +0.37 to +0.60 ns
                                +0.008 ns
=============================== ============== ==============

The six endpoints' figures are the views' extraction (``make revc-metal-port-hold``); sign-off's
hold at ff rose by 1.4 ps at the worst endpoint, which is now another AXI4-Lite input register.
The other inputs' margins moved by -2 to +3 ps, since the new wires couple to their nets.
