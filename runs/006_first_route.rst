Run 006: first routed pass, with trunks to the die centre
=========================================================

This was the first pass through the new stages: clock trees (``make cts``), global routing with
decap and antenna repair, detailed routing, fill and the ECO stage, then the GDS and the views.
Timing was repaired at the slow corner (ss_100C_1v60, maximum RC) and the fast one
(ff_n40C_1v95, minimum RC) together, with a hold margin of 0.12 ns.

clk_core and clk_cfg each came down a trunk of two clkbuf_16 cells, one below the north pin and
one at the die centre. The run was made on a32158b with the trunk cells fixed in place and their
nets kept from the tree builder, as committed with run 007, since the tree builder had otherwise
moved the pin cell down beside the centre one. The clk_cfg
registers lie at the north under their pins, and their tree is shallower than clk_core's, so
clk_cfg arrived 1.24 ns early. The stage lengthens clk_cfg's trunk cell by cell until the two
agree on estimated wires, which took seven cells.

Routing closed cleanly, but the clock report failed on the final layout::

    clock    corner     sinks     min     max    mean    skew
    clk_core slow        7165   3.478   3.826   3.686   0.349
    clk_cfg  slow         900   3.485   3.607   3.558   0.122
    FAIL clk_core at slow: insertion delay 3.826 ns over 3.5
    FAIL clk_cfg at slow: insertion delay 3.607 ns over 3.5

The latest sinks are the store's read-data registers beside the SRAMs' port-1 pins in the outer
channels. Their clock passed four cells before the tree even started::

    0.398   7.110 v clk_core_trunk_0/X (sky130_fd_sc_hd__clkbuf_16)
    0.360   7.470 v clk_core_trunk_1/X (sky130_fd_sc_hd__clkbuf_16)
    0.323   7.793 v clkbuf_0_clk_core_trunk_1_out/X (sky130_fd_sc_hd__clkbuf_16)

The tree builder puts its own root cell on whatever net it starts from, so our centre cell and
its root stood in series at the centre. Run 007 drops the centre cell.

Other findings of this pass:

* The flow's wire estimates were 0.4 ns optimistic on the clock at the slow corner (3.41 ns
  estimated after the tree against 3.83 ns extracted).
* Global routing leaves 30 gcell edges over the kept-back capacity by one or two tracks, each
  with free tracks left. They lie under the north-centre pins, in the south slice region and in
  the engine near (1470, 1400). Detailed routing closed in five iterations with no violation.
* The router's antenna cure placed a diode beside a tie cell against the 1-site padding, which
  the final placement check refused. The router's session now sets the padding too.

=======================================  ===========
figure                                   run 006
=======================================  ===========
setup, worst of ss and ff                +0.719 ns
hold, worst of ss and ff                 +0.084 ns
clk_core insertion, ss                   3.826 ns
clk_core skew, ss                        0.349 ns
clk_core and clk_cfg spread, ss          0.349 ns
router violations                        0
antenna violations                       0
overflow over kept-back capacity         30 edges
cells (no fill, decap or tap)            41,610
=======================================  ===========

Sign-off was not run on this layout.

.. image:: 006_first_route.png
