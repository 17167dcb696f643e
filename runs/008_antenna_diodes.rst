Run 008: antenna violations that only sign-off saw
==================================================

Sign-off's antenna check (``--only antenna``) failed on the layout of run 007, although the
flow's own check after detailed routing found nothing::

    FAIL  antenna      0 of 1 items passed, 189 s
        fail nets: 53 nets break an antenna rule: _28316_ on met4 at u_slice_out.m_data[18]$_DFF_P_/D
        (ratio 2995.32, at most 2945.48), ... net1984 on met4 at _53582_/B1 (ratio 3248.87, at most 3130.28)

All 89 failing pins were over the met4 side-area ratio, most of them on the pass-through's long
north-south runs between the two slices. Repairing the routed wires again with a 30% margin
changed none of these nets.

The cause was in the cell LEF. The kit's ``sky130_fd_sc_hd.lef`` gives the diode_2 pin an
``ANTENNAGATEAREA`` of 0.4347 as well as its diffusion, while sign-off reads the diode as
diffusion alone. Every diode that repair had put on a net therefore counted as gate area and cut
the net's ratio in the flow's eyes. Reading our DEF with the kit's LEF gave no violation, and
with sign-off's LEF gave the same nets.

The flow now reads a run-time copy of the cell LEF without the diode's gate area, made by the
Makefile like the SRAM's. With it, repair on the global routes and the router's own cure see
the real ratios, and a second repair with the 30% margin after detailed routing added 59 more
diodes. Giving every input pin of a long north-south net a diode before routing, tried first,
made it worse (64 nets), because the diodes still counted as gate area, and was dropped.

=======================================  ===========  ===========
figure                                   run 007      run 008
=======================================  ===========  ===========
sign-off antenna, failing nets           53           0
setup, flow (ss and ff)                  +0.820 ns    +0.820 ns
hold, flow (ss and ff)                   +0.097 ns    +0.101 ns
clk_core insertion, ss                   3.150 ns     3.146 ns
clk_core and clk_cfg spread, ss          0.252 ns     0.245 ns
hold buffers, share of cell area         0.05%        0.05%
router violations                        0            0
overflow over kept-back capacity         21 edges     21 edges
cells (no fill, decap or tap)            40,068       40,135
=======================================  ===========  ===========

Sign-off still notes that it cannot check the SRAM inputs, because it reads the kit's SRAM LEF,
which has no gate area on them. The flow's run-time copy of that LEF has it, and the flow
repaired those nets. Sign-off's timing checks were not run again on this layout; the extra
diodes moved the flow's own slack by less than 5 ps.

.. image:: 008_antenna_diodes.png
