Run 010: scan shift and reset simulations
=========================================

We shifted a pseudo-random pattern through all eight chains of the placed netlist
(``3_place.v``) and of the routed one (``6_final.v``), with ``test_mode`` and ``scan_en`` at 1
and every clock port on one 40 ns tester clock. Each chain gets its own PRBS-31 sequence for
1,942 cycles (the longest chain plus 512), and every bit that leaves ``scan_out`` after the
chain has filled is compared with the bit driven the chain's length earlier. The bench takes
the lengths from the stitch report in the placement log and the script traces them again from
``scan_out`` back through buffers and SCD pins. Both netlists agree with the report:

=====  ========  ======  ===============
chain  clock     flops   bits compared
=====  ========  ======  ===============
0      clk_core  1,430   513
1      clk_core  1,430   513
2      clk_core  1,429   514
3      clk_core  1,430   513
4      clk_core  1,430   513
5      clk_cfg   900     1,043
6      clk_rx    553     1,390
7      clk_fab   524     1,419
=====  ========  ======  ===============

All 9,126 scan flops lie on a chain, no chain inverts, and no bit was wrong or unknown. Both
chip selects of all eight macros read 1 from the first nanosecond to the last cycle on both
netlists.

Cells run from the kit's functional models with a clock-to-Q of 1 ns. The four-state run also
passed with no delay at all on both netlists, but another simulator may order a zero-delay clock
tree differently, so we keep the 1 ns.

Reset check
-----------

The reset bench runs the RTL and ``1_synth.v`` with all four clocks at their functional periods
and every valid and ready input low, so that no handshake can clear a state that reset left
unknown. It applies all four resets together, then each alone while the others run, and watches
the 23 output bits outside the data buses from the first settled point to the end. It fails on
the present design, in the RTL and in the netlist alike::

    output m_raw_tlast: unknown 7 times, first at all resets, 426000 ps
    outputs known: 22 of 23

``m_raw_tlast`` comes from the output slice's data register, which has no reset, so it stays
unknown until the first beat passes. A reset on that bit, or ``m_raw_tlast`` gated with
``m_raw_tvalid``, would close it. The other 22 bits are known in every phase, lone resets
included.

Seen to fail
------------

``make scan-shift-fails`` moves SCD of the middle flop of chain 3 to the Q two flops back, so
the chain skips one flop::

    FAIL chain 3: 1429 flops traced, 1430 stitched
    FAIL 1 scan flops are on no chain
    chain 3: 1430 flops, 513 bits checked, 263 wrong (first at edge 1431), 0 unknown: FAIL

The first wrong bit is at edge 1,431 rather than 1,430 because the first shifted bit happened to
match. By hand (not kept as a target), a copy with ``csb1`` of one macro tied to 0 gave
``select u_store.u_set1_bank2.u_macro/csb1 is 0 at 1000 ps``.

``make xcheck-fails`` ties off the reset of the flop behind ``m_raw_tvalid``::

    output m_raw_tvalid: unknown 7 times, first at all resets, 426000 ps

Run times
---------

=====================================  ============  ==========
run                                    make target   simulation
=====================================  ============  ==========
shift, placed netlist (90,201 cells)   2.3 s         1.1 s
shift, routed netlist (506,294 cells)  5.1 s         1.4 s
shift with chain 3 broken              9.2 s         1.2 s
reset check, RTL and synthesized       1.8 s         0.2, 0.6 s
reset check with a reset cut           2.7 s         0.6 s
=====================================  ============  ==========

The cell counts include taps, and fill on the routed netlist. On the placed netlist at 1,494
cycles, Icarus took 4 s to compile and 69 s to run, and Verilator 7 minutes 52 seconds to
build at four jobs (1.1 GB) and 0.8 s to run. Both passed, but Verilator holds two states and
can't see an unknown ``scan_out``, so the targets use the four-state simulator.

Not checked
-----------

Capture (``test_mode`` at 1, ``scan_en`` at 0) and pattern generation were not simulated. No
delays were simulated, so hold on the shift paths rests on timing analysis. The reset check
covers only outputs, not internal state, and the targets run it on the RTL and the synthesized
netlist only. Run by hand on the placed netlist it finds all eight ``scan_out`` bits unknown as
well as ``m_raw_tlast`` (14 of 23 known), because each chain now ends on a flop without a reset
that idle inputs never load. A chain that starts with falling-edge flops would shift one edge
early and be reported as wrong (the stitch report counts none).
