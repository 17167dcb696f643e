Run 012: hold repaired on sign-off's parasitics
===============================================

Run 009 raised the hold margin after the tree to 0.15 ns in the hope of lifting sign-off's worst
hold at the fast corner, +0.060 ns in run 008. To see whether it had, we extracted the final DEF
in OpenROAD, as sign-off does, and timed it at ff_n40C_1v95 alone. The worst hold was still
+0.065 ns, now on ``u_sequencer.template_taps[158]`` (clk_cfg to clk_core), where the flow read
+0.112 ns. The margin had padded 700 paths inside clk_core and barely moved the ones that mattered.

The difference is the extraction. The layout tool's ``extract_parasitics`` with the kit's
``rules.openrcx.sky130A.min.calibre`` gave the trunk net of clk_core 0.203 pF of wire; OpenROAD
with the same file gave 0.226 pF, and the branches below it 10 to 20% more. None of the layout
tool's extraction options (``-cc_model``, ``-context_depth``, ``-exact``) changed its figure. On a
path within one clock most of this cancels between launch and capture, but the commit path from
clk_cfg's registers to clk_core's shadows shares no clock cell.

Changes:

* ``flow/extract.tcl`` extracts a routed DEF in OpenROAD at each corner. The Makefile runs it on
  5_3_fill for the ECO stage and on 6_final for the views, whose SPEF files the clock and
  hold-buffer reports also read.
* The ECO stage repairs hold where it falls below 0.1 ns on those parasitics. It found 277
  endpoints below that, at worst +0.054 ns, and added 2,700 hold buffers in one round, with 4,634
  nets routed again and no router violation left.
* The hold margin after the tree and on the global routes is 0.12 ns again.

The hold-buffer report by kind of path at the fast corner::

    placed        2765      12374    2.41%  port other 6 33; within clk_core 2025 7968; port scan 4 16;
                                            clk_core to clk_cfg 1 4; within clk_cfg 75 282;
                                            clk_cfg to clk_core 638 4013; within clk_fab 15 56; within clk_rx 1 4

=========================================  ===========  ===========
figure                                     run 009      run 012
=========================================  ===========  ===========
hold at ff, OpenROAD's extraction          +0.065 ns    +0.153 ns
hold, flow (ss and ff)                     +0.111 ns    +0.149 ns
setup, flow (ss and ff)                    +0.728 ns    +0.721 ns
hold buffers                               779          2,765
hold buffers, share of cell area           0.59%        2.41%
clk_core insertion, ss                     3.164 ns     3.208 ns
clk_core and clk_cfg spread, ss            0.286 ns     0.291 ns
overflow over kept-back capacity           5 edges      12 edges
router violations                          0            0
cells (no fill, decap or tap)              40,836       42,832
utilization, macros counted                45.8%        45.9%
=========================================  ===========  ===========

The repair aims past its margin for variation, so hold lands near 0.15 ns rather than 0.1 ns.
The overflowing edges move with each change of the netlist; this time seven lie in the tap
fetch's window registers at the die centre, the rest in the peak unit and the north slice region.
Sign-off itself was not run on this layout (its timing checks take about 14 GB).

.. image:: 012_extraction.png
