Run 015: closure of the layout classes
======================================

This run record covers the changes between the layout of run 014 and the one
that run 016 signs off. Each was judged at global routing or on the final
layout with the flow's own reports; sign-off itself was run only on an
intermediate layout (see the end).

Global routing overflow
-----------------------

The layout of run 014, rebuilt from its commit, ends its first global route
with 16 gcell edges over the kept-back capacity and its last with 12. The
congestion map (below, left, from the open global router on the same
placement) shows why: the engine is packed at a density of 0.5 into a block
north of the centre, while the centre column south of it stays empty. We
found three causes in the placement:

* Both global placement passes ran with ``-skip_io``, which also turns off
  the placer's timing and routability aims. The pins are placed in the
  floorplan, so the option served nothing.
* The density of 0.5 packed the engine far tighter than the free area needs
  (the cells fill 13% of it).
* Flat synthesis names only the slices' registers by their unit, so the
  floorplan held the registers in the slice regions and left their 140 logic
  cells each outside. Those cells stood in one row along each region's inner
  edge, where the 128-bit bus enters, and overflowed there.

Placement now runs without ``-skip_io`` at a density of 0.35, and the
floorplan adds to each slice region the logic that feeds only its registers.
That left no overflow. Holding every SRAM input to 0.5 ns (below) added
buffers on the data nets and brought back two edges, one at the mouth of the
channel between two west macros, where the port-1 wires leave the engine and
its cells stood up to the stack's face. A 20 um strip along each stack's
inner face is now kept free of cells (a placement blockage, with the rows
cut so that no tap stands in it). The other edge, in the east of the engine,
went with the same change, which we cannot tie to a cause. The first and the
last global route now end with no overflow::

    [INFO GRT-0096] Final congestion report:
    Total          2490585        468118           18.80%             0 /  0 /  0

.. image:: 015_congestion_before.png
   :width: 340
.. image:: 015_congestion_after.png
   :width: 340

Clock insertion delay
---------------------

The spread engine gave ``clk_core`` a tree of ten levels, with 3.84 ns of
insertion delay at the slow corner on the final layout, over the 3.5 ns limit
(``make clock-report``). Trials from run 014's layout showed that the
density took 0.2 ns and dropping ``-skip_io`` 0.46 ns on the tree stage's
estimate, neither through register spreading, which changed nothing. The
tree builder now fills leaf clusters up to 30 registers, which gives eight
levels: 3.01 ns after the tree on estimated wires and 3.48 ns on the final
layout, with 0.26 ns of skew within ``clk_core``. The margin to the limit is
small (20 ps), and the tree stage's estimate reads about 0.47 ns low.

SRAM input slew
---------------

The run-time SRAM Liberty had only dropped the 0.04 ns limit on the address
and mask pins. The timer then held every SRAM input to the SDC's 1.5 ns, and
``make sram-pins`` found ``din0`` at 1.44 ns and the chip selects at 1.18 ns
at the slow corner. The copy now gives every input pin 0.5 ns, the macro's
own default, and the flow repairs to it::

    class    pins corner    slew_ns  over  worst pin
    addr0      72 slow        0.393     0  u_store.u_set1_bank2.u_macro/addr0[8]
    din0      256 slow        0.387     0  u_store.u_set1_bank0.u_macro/din0[22]
    csb1        8 slow        0.306     0  u_store.u_set1_bank0.u_macro/csb1
    clk0        8 slow        0.289     0  u_store.u_set1_bank1.u_macro/clk0
    PASS every SRAM input within 0.5 ns at slow and fast

Sign-off still reads the macro's own view, whose 0.04 ns limit the
``[[timing.macro_pin]]`` entry replaces with the SDC's 1.5 ns, and the
project's report holds the layout to 0.5 ns.

Reset-domain crossings
----------------------

``make reset-crossings`` lists every register-to-register path whose
launching register is cleared by a reset that does not clear the capturing
one, and fails on any that ``constraints/reset_crossings.tsv`` does not
accept with a scheme. Its first run on the synthesized netlist found two
that the design did not make safe, review rows S6 and S7, and the RTL was
changed for both (commit ``756cf61``). It now finds 27,659 crossing paths in
475 groups, all accepted by the table's 25 entries, on the synthesized and on
the final netlist.

Hold repair by mode
-------------------

Run 012 raised the ECO's margin to 0.1 ns to make up what the flow's own
extraction took off the ``clk_cfg`` to ``clk_core`` paths, 0.047 ns, and kept
0.12 ns after the tree. Since the ECO stage times sign-off's extraction, on
which the flow read hold within 0.004 ns of the sign-off run, it now repairs
to 0.02 ns, and the stages before it to 0.05 ns, the measured gap. The report
now times each mode with its own constraints::

    placed              525      2110   0.42%
    placed in func by worst path at fast: clk_cfg to clk_core 406 (1650 um2),
      port other 4 (25 um2), port scan 5 (19 um2), scan 35 (133 um2), within clk_core 75 (283 um2)

Most buffers sit on paths from ``clk_cfg`` to ``clk_core``. Those registers
share no clock cell with their captures, so the spread of the two trees
counts in full at the fast corner, and the ``clk_cfg`` trunk, which is
lengthened by delay cells to meet ``clk_core``'s arrival on estimated wires,
arrives early on the extracted ones (0.22 ns at the slow corner, 0.08 ns at
the fast one). The scan class holds the paths
from a flop's output to the next flop's scan input. The func and shift
figures are the same, because the kit's scan flops check hold on their data
and scan inputs alike, whatever ``scan_en`` holds. Two buffers are needed at
the fast corner, on port paths, and the other 523 pass without their own
delay on the final layout; they were added against the estimates of the
earlier stages.

Before and after
----------------

==========================================  ===============  ===============
figure                                      run 014          this layout
==========================================  ===============  ===============
global routing overflow, first and last     16 and 12 edges  0 and 0
setup, flow's final report                  +0.721 ns        +0.764 ns
hold, flow's final report                   +0.149 ns        +0.064 ns
clk_core insertion delay, ss, final         3.208 ns         3.480 ns
clk_core skew, ss, final                    0.291 ns         0.259 ns
worst SRAM input slew, ss                   1.44 ns (a)      0.39 ns
hold buffers, share of cell area            2,765, 2.41%     525, 0.42%
routed cells (no fill, decap or tap)        42,832           43,038
utilization with macros and taps            47.0%            46.8%
==========================================  ===============  ===============

(a) Measured on the first layout of this series, with the 0.5 ns limit on
the address and mask pins alone; run 014 was not measured. The other figures
in that column come from run 014's record. A sign-off run on the layout before
the leaf clusters passed every check that it ran (lock, design, equivalence,
structure, crossings, placement, macros, grid, routing, antennas, DRC, LVS,
parasitics, slack, clocks, electrical, SDC, constraints, exceptions), and
failed ``goals`` only because the bench, which measures the cycle figures,
was left out of it. Power, IR drop, the bench, gate-level simulation,
coverage and mutants were not run on these layouts; run 016 runs them all.
