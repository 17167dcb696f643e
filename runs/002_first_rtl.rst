Run 002: first synthesis and placement of the RTL
=================================================

This is the first pass of the whole RTL (``LANES`` = 4) through synthesis, floorplan, scan
swap, power grid and placement, with slew and load repair but no timing repair. Timing is at
ss_100C_1v60 with ideal clocks, 5% OCV (10% on the SRAMs) and the setup uncertainty of the
limits.

Cells by unit
-------------

Synthesis is flat and names its logic cells without their unit, so the count by unit comes
from a second build that keeps the modules (``make synth-units``). The flat build has 35,207
cells, 9,096 of them flops, and 397,000 um2 of cell area.

=================  ======  =====  ===============
unit               cells   flops  cell area um2
=================  ======  =====  ===============
``g_lane`` (x4)    15,632  2,460  165,374
``u_peak``          6,194  1,710   65,503
``u_tap_fetch``     5,122    965   48,311
``u_timestamp``     3,134  1,214   37,391
``u_sequencer``     2,238    621   25,232
``u_regs``          1,859    896   26,774
``u_ingest``        1,260    689   18,485
``u_slice_in``        403    261    6,494
``u_slice_out``       403    261    6,492
``u_store``           375     41    3,262
resets and top         50     10      405
total              36,670  9,128  403,743
=================  ======  =====  ===============

One lane is about 3,900 cells. The floorplan came out at 2,916 x 2,084 um for 45% with the
macros and scan flops counted.

Placement
---------

Every domain but ``clk_core`` met setup with several nanoseconds to spare, and hold was met
everywhere (0.28 ns worst, ideal clocks). ``clk_core`` missed by 0.88 ns on 108 endpoints, all
in the lanes::

    Startpoint: g_lane[2].u_lane.partial[98]$_DFF_P_
    Endpoint: g_lane[2].u_lane.product_tq_rq[30]$_DFF_P_
         0.667 v ...partial[98]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
         0.862 v _40010_/COUT (sky130_fd_sc_hd__fa_2)
         ... eleven full adders in a carry chain, 0.78 ns each ...
         0.923 ^ _40085_/X (sky130_fd_sc_hd__xor2_1)
        -0.515   library setup time
        -0.878   slack (VIOLATED)

The sum of the four partial products (``whole()`` in ``rre_lane``) was built as a ripple chain.
Synthesis had the clock met by 0.001 ns on its own estimate, with plain flops, so it chose the
smallest adder. The scan flop that replaces each flop has 0.5 ns of setup at the slow corner
against about 0.3 ns, and the placed wires are longer than the estimate.

The chains were stitched as planned: five of 1,430 flops on ``clk_core``, 900 on ``clk_cfg``,
553 on ``clk_rx`` and 524 on ``clk_fab``, none ending on a synchronizer's first stage (388
were found by name or by a driver in another domain).
