beas-rre integration notes
==========================

beas-rre is delivered as a hard macro for the anchor SoC. The chip team gets
the GDS, a LEF abstract, Liberty models at three corners, the routed
netlists, SPEF and an SDC for each mode, all rebuilt by ``make handoff`` from
this repository. This page says what the SoC must provide around the block
and what the views contain. Ports and registers are in *beas-rre
interface*, and the behaviour in *beas-rre specification*.

Views
-----

Release 1.5 is revision C1, level ``beas_rre_revc1``: revision C's layout with the register
write channel's reset mended in the metal layers alone. ``make handoff-revc1`` builds its views
into ``build/revc1/handoff/`` and ``make handoff-revc1-commit`` copies its LEF and Liberty files
into ``views/revc1/``. Section *Revision C1* gives what changed.

Release 1.3 is the 83.2 MHz grade, level ``beas_rre_f83``: release 1.2's function laid out
anew for ``clk_core`` at 12.019 ns, with the same outline, ports, pin shapes, pin order and power
feed. ``make handoff-f83`` builds its views into ``build/f83/handoff/``, with its mode SDC files
written from ``constraints/f83/``, and ``make handoff-f83-commit`` copies its LEF and Liberty
files into ``views/f83/``. Section *The 83.2 MHz grade* gives its clocks and figures.

Release 1.2 (revision B) is release 1.1's function in a new layout, with
the same outline, ports, pin shapes, pin order and power feed as releases 1.0
and 1.1. ``make handoff-revb`` builds its views into ``build/revb/handoff/``,
and ``make handoff-revb-commit`` copies its LEF and Liberty files into
``views/revb/``. Its clock trees are new, so the SoC balances its own tree
against the latencies of section *Clocks*, which differ from 1.1's.

Release 1.1 is release 1.0's layout with functional ECO 1 applied.
``make handoff-eco1`` builds its views into ``build/eco1/handoff/``, and
``make handoff-eco1-commit`` copies its LEF and Liberty files into
``views/eco1/``. The views of release 1.0 stay in ``views/``. The two
releases have the same outline, pins and power feed, so their LEF abstracts
differ only in the obstruction shapes, and the rest of this page holds for
both.

``make handoff`` builds every view of the final layout into
``build/beas_rre/handoff/``, and ``make handoff-commit`` copies the LEF and
the three Liberty files into ``views/``, where they are committed. The GDS,
the netlists and the SPEF are rebuilt from the repository and never
committed. Each step checks its own output and stops on a missing input, a
LEF without pins or a Liberty without timing arcs (``make handoff-fails``
shows the checks refusing such files).

The Liberty models are written one corner a session, from the func
constraints without port drivers, so that the parent adds its own. The mode
SDC files keep the project's drivers and loads (``sky130_fd_sc_hd__buf_4`` and
20 fF), since the port budgets assume them. Their budgets are plain numbers
against a register clock pin of the routed netlist, chosen nearest the mean
clock arrival at all three corners, so they only hold with that netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - file
     - corner or mode
     - made by
   * - ``beas_rre.gds``
     - all
     - ``make handoff``, a copy of the merged layout that sign-off judged
       (``make gds``, ``flow/gds.py``)
   * - ``beas_rre.lef``, also in ``views/``
     - all
     - ``make views``, ``flow/views.tcl``: size and site, signal pins on
       met2 and met3, ``vccd1`` and ``vssd1`` on the met5 straps,
       met1 to met4 obstructed
   * - ``beas_rre_ss_100C_1v60.lib``, also in ``views/``
     - slow: ss, 1.60 V, 100 C, maximum RC
     - ``make views``, ``flow/views.tcl`` from ``beas_rre_slow.spef``
   * - ``beas_rre_tt_025C_1v80.lib``, also in ``views/``
     - typical: tt, 1.80 V, 25 C, nominal RC
     - ``make views``, ``flow/views.tcl`` from ``beas_rre_typical.spef``
   * - ``beas_rre_ff_n40C_1v95.lib``, also in ``views/``
     - fast: ff, 1.95 V, -40 C, minimum RC
     - ``make views``, ``flow/views.tcl`` from ``beas_rre_fast.spef``
   * - ``beas_rre_slow.spef``, ``beas_rre_typical.spef``,
       ``beas_rre_fast.spef``
     - slow, typical, fast
     - ``make views``, ``flow/extract.tcl`` with the kit's maximum, nominal
       and minimum extraction rules
   * - ``beas_rre.v``
     - all
     - ``make views``, ``flow/views.tcl``: routed netlist
   * - ``beas_rre_power.v``
     - all
     - ``make views``, ``flow/views.tcl``: routed netlist with supply
       connections, for the chip's LVS
   * - ``beas_rre_func.sdc``
     - func
     - ``make views``, ``flow/views.tcl`` from ``constraints/beas_rre_func.sdc``
   * - ``beas_rre_shift.sdc``
     - shift
     - ``make views``, ``flow/views.tcl`` from ``constraints/beas_rre_shift.sdc``

The SRAM macros have a typical view only. Each Liberty file names, in a
comment near its top, the arcs that rest on that view. On the final layout
that the views were first built from, these were the pulse-width checks of
``clk_core``, which clocks the macros, and no port had a path that starts or
ends at a macro.

Clocks
------

================ ========== ============================================================
clock            period     what the SoC provides
================ ========== ============================================================
``clk_core``     13.333 ns  PLL output, at the north edge
``clk_cfg``      26.667 ns  ``clk_core`` divided by 2, rising edges aligned with
                            ``clk_core``'s at the pins, at the north edge
``clk_rx``       16.026 ns  radio baseband clock, any phase, at the south edge
``clk_fab``      20.000 ns  fabric clock, any phase, at the west edge
================ ========== ============================================================

Paths between ``clk_core`` and ``clk_cfg`` are timed inside the block as one
synchronous pair, with ``clk_cfg`` generated from ``clk_core`` and its edges at
the pins taken as aligned. The SoC must therefore deliver ``clk_cfg`` as a
divided copy of the same ``clk_core`` edge. Any offset between the two edges
at the pins comes out of the slack of the paths between them, so
``clk_cfg``'s rising edge must reach its pin within the window below of
``clk_core``'s (``make clock-pair``, run 016, extracted wires, 5% OCV and
50 ps hold uncertainty counted):

======== ============================ ============================
corner   ``clk_cfg`` early by at most ``clk_cfg`` late by at most
======== ============================ ============================
slow     0.461 ns                     0.943 ns
typical  0.186 ns                     0.456 ns
fast     0.103 ns                     0.249 ns
======== ============================ ============================

Release 1.2 has its own trees, and with them its own window and latencies
(``make revb-clock-pair`` and ``make revb-clock-report``, run 026). The SoC
balances its clock tree against the mean latency at the pins of each clock:

======== ============== ============== ============== ============== =============================
corner   ``clk_core``   ``clk_cfg``    ``clk_rx``     ``clk_fab``    ``clk_cfg`` window
======== ============== ============== ============== ============== =============================
slow     3.093 ns       3.039 ns       1.879 ns       1.709 ns       0.446 ns early, 0.735 ns late
typical  1.716 ns       1.672 ns       1.025 ns       0.954 ns       0.178 ns early, 0.325 ns late
fast     1.139 ns       1.123 ns       0.673 ns       0.636 ns       0.094 ns early, 0.164 ns late
======== ============== ============== ============== ============== =============================

``clk_core`` reaches its registers between 2.969 and 3.272 ns after its pin at the slow
corner (0.303 ns of skew); in release 1.1 the latest register took 3.500 ns. The ``clk_cfg``
window is narrower than release 1.0's at the fast corner (0.094 ns early against 0.103 ns),
so the SoC must hold the two edges a little closer there.

The fast corner binds: the hold of the ``clk_cfg`` to ``clk_core`` paths
limits an early ``clk_cfg``, and the hold of the ``clk_core`` to ``clk_cfg``
paths a late one. Inside the block the clock trees reach the registers
3.48 ns after the pins at most (``clk_core``, slow corner), with
0.26 ns of skew within ``clk_core``. ``clk_rx`` and ``clk_fab`` may have any
frequency up to their stated one and any phase.

The 83.2 MHz grade
------------------

Release 1.3 serves the SoC's faster grade, whose PLL runs at 499.2 MHz divided by 6. Only
``clk_core`` and ``clk_cfg`` change. The port budgets keep their values in ns, so the block
keeps less of each period for itself than at 75 MHz.

================ ========== ============ ==============================================
clock            period     setup unc.   what the SoC provides
================ ========== ============ ==============================================
``clk_core``     12.019 ns  0.361 ns     PLL output divided by 6, at the north edge
``clk_cfg``      24.038 ns  0.721 ns     ``clk_core`` divided by 2, edges aligned
``clk_rx``       16.026 ns  0.481 ns     as in release 1.2
``clk_fab``      20.000 ns  0.600 ns     as in release 1.2
================ ========== ============ ==============================================

Hold uncertainty is 50 ps on every clock, and scan shift runs at 25 MHz as before. The mean
latencies at the pins and the ``clk_cfg`` window of this layout (``make f83-clock-report`` and
``make f83-clock-pair``, run 032) are:

======== ============== ============== ============== ============== =============================
corner   ``clk_core``   ``clk_cfg``    ``clk_rx``     ``clk_fab``    ``clk_cfg`` window
======== ============== ============== ============== ============== =============================
slow     3.127 ns       2.945 ns       1.789 ns       1.692 ns       0.345 ns early, 0.911 ns late
typical  1.734 ns       1.617 ns       0.971 ns       0.937 ns       0.099 ns early, 0.416 ns late
fast     1.152 ns       1.084 ns       0.639 ns       0.625 ns       0.038 ns early, 0.215 ns late
======== ============== ============== ============== ============== =============================

``clk_core`` reaches its registers between 3.004 and 3.386 ns after its pin at the slow corner
(0.382 ns of skew). ``clk_cfg`` arrives 0.07 to 0.18 ns ahead of ``clk_core`` inside, so the
SoC may let ``clk_cfg`` reach its pin at most 38 ps before ``clk_core``'s edge at the fast
corner, against 94 ps in release 1.2. A ``clk_cfg`` that arrives a little late is the safe side.

The port budgets are those of section *Port budgets*, in the same ns. The worst port path has
0.49 ns to spare against the 6.0 ns output budget of ``m_res_*`` on release 1.2's layout at
the new period (run 028), and sign-off's ``slack`` check passes every port on run 032's layout.

The workload draws 108.04 mW at the typical corner at 83.2 MHz (run 032, sign-off ``power``,
an estimate, since each SRAM is taken at 5 mW), against 100.80 mW for release 1.2 at 75 MHz. A
round takes 17,241 ``clk_core`` cycles as before, which are 207.2 us at 83.2 MHz, and the
longest bench slot 1,095 cycles (13.2 us). Setup has 0.929 ns to spare at ss and hold 0.014 ns
at ff. The static drop is 0.30% on the worst rail, an estimate. The 42 hold buffers are all
needed at the fast or typical corner, 0.03% of the cell area.

Resets
------

Each domain has an active-low reset, ``rst_core_n``, ``rst_cfg_n``,
``rst_rx_n`` and ``rst_fab_n``, which may be asserted and released at any
time. Assertion acts at once, except on the write handshake flops and the
staging registers, which clear on a later ``clk_cfg`` edge, so ``clk_cfg``
must keep running while ``rst_cfg_n`` is low. Release is synchronized
inside, and a port is ready at the earliest on the third rising edge of its
clock after its reset input rises. The register write channel differs around
``rst_cfg_n`` and gives no response to a write it had captured when the
reset fell, so the AXI4-Lite master should be reset with the block
(*beas-rre interface*, section *Where requests meet*).

A domain may be reset alone. *beas-rre specification*, section *Reset of one
domain alone*, gives the effect, and ``make reset-crossings`` lists the
crossings between reset domains with the scheme that makes each safe. The
resets are timed to their synchronizers within one period of their own clock
(``set_max_delay`` in the SDC), so the SoC's reset tree must meet that.

``rst_core_n`` asserted alone drops ``s_cir_tready`` at once, between
``clk_rx`` edges, so the radio must tolerate one unknown sample of it then or
be reset with the core.

Port budgets
------------

Budgets are input and output delays outside the block, counted from the mean
clock arrival at the block's port registers. The hand-off SDC gives them as
plain ``set_input_delay`` and ``set_output_delay`` values against a register
clock pin of the routed netlist near that mean.

================= ========= ============ ============
ports             clock     min (ns)     max (ns)
================= ========= ============ ============
``s_cir_*``       clk_rx    0.5          7.2
``s_raw_*``       clk_fab   0.4          8.0
``m_raw_*``       clk_fab   0.4          8.0
``s_axil_*``      clk_cfg   0.0          13.3
``irq``           clk_cfg   0.0          13.3
``m_res_*``       clk_core  0.0          6.0
``scan_*``        own chain 0.0          30% of 40 ns
================= ========= ============ ============

Every port is modelled as driven by ``sky130_fd_sc_hd__buf_4`` and loaded with
20 fF. The Liberty models leave the drivers out, so that the parent's own are
counted.

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``, at 1.8 V. The LEF's
supply pins are the met5 straps, 3.2 um wide on a 60 um pitch, and the
sign-off run feeds them at their ends on the west and east edges, where the
SoC grid must connect on met5. Signals use met1 to met4, and met5 carries
power only, so the SoC may cross the block on met5 with power alone. The
static drop inside the block is 0.28% (5.1 mV) of the supply on the worst rail (run
016, an estimate, since each SRAM is taken at the specification's 5 mW). The
block and the SoC share the 3% budget, since their drops add, so the SoC grid
may drop at most 2.7% up to the block's edges.

Scan
----

``test_mode`` bypasses the reset synchronizers and ``scan_en`` shifts the
chains. Both must be 0 in use. In shift every clock port runs at 25 MHz from
the tester, and while ``scan_en`` is 1 the SRAMs are not accessed.

===== ============== =========== ============ =============
chain clock          flops       scan in      scan out
===== ============== =========== ============ =============
0     ``clk_core``   1,430       scan_in[0]   scan_out[0]
1     ``clk_core``   1,431       scan_in[1]   scan_out[1]
2     ``clk_core``   1,430       scan_in[2]   scan_out[2]
3     ``clk_core``   1,431       scan_in[3]   scan_out[3]
4     ``clk_core``   1,430       scan_in[4]   scan_out[4]
5     ``clk_cfg``    900         scan_in[5]   scan_out[5]
6     ``clk_rx``     553         scan_in[6]   scan_out[6]
7     ``clk_fab``    524         scan_in[7]   scan_out[7]
===== ============== =========== ============ =============

``make scan-shift`` shifts a pattern through every chain of the routed
netlist. The test ports sit on the north edge east of the register pins.

Hold-buffer area
----------------

The hold buffers are the cells that timing repair added for hold after the
clock trees and in the ECO stage. ``make hold-buffers`` times each mode with
its own constraints on the final layout at each corner, and counts a buffer
as needed at a corner where the worst hold path through it would fail
without the hold buffers on it. The figures below are from run 016, as a
share of 507,892 um2 of standard cells (fill, decap and tap cells left
out), against the limit of 8%.

====== ======== ======= ========= =======
mode   corner   needed  area um2  share
====== ======== ======= ========= =======
func   slow     0       0         0.00%
func   typical  0       0         0.00%
func   fast     2       18        0.004%
shift  slow     0       0         0.00%
shift  typical  0       0         0.00%
shift  fast     2       18        0.004%
placed all      525     2,110     0.42%
====== ======== ======= ========= =======

The placed buffers by the kind of their worst path at the fast corner are
406 on paths from ``clk_cfg`` to ``clk_core`` (1,650 um2), 75 within ``clk_core`` (283 um2), 35 on scan paths (133 um2), 5 on scan ports and 4 on other ports (44 um2). Most sit on paths from ``clk_cfg`` to ``clk_core``, where the
registers of the two clocks share no clock cell and the fast corner leaves
the least hold, and the rest on scan paths from a flop's output to the next
scan input and on short paths within ``clk_core``. The kit's scan flops check
hold on their data and scan inputs alike, so the two modes need the same
buffers. No needed buffer has a path that starts or ends at an SRAM, so none
of these figures rests on the SRAM's typical-only view.

Only two of the 525 placed buffers are needed at some corner. The others were
inserted for margin, not for a violation. Hold repair (``repair_timing
-hold`` with a margin of 0.05 ns) ran twice, with the slow and fast corners
loaded in one session and the clocks propagated through the built trees,
``clk_cfg`` with its trunk delay cells. After the clock trees, on wires
estimated from the placement, it inserted 4 buffers. At global routing, on
wires estimated from the global routes, no endpoint failed hold, but 18 lay
between 0.035 ns and the margin, and the repair inserted 521 buffers on their
fan-in to bring the worst to 0.074 ns (``build/flow/5_1_grt.log``). The margin
was set to cover the 0.047 ns that routed and extracted wires took off the
``clk_cfg`` to ``clk_core`` paths in run 012. On the final layout, with
sign-off's extraction and one corner a session, the worst hold path through
each of the 523 spare buffers still meets hold without it in both modes at
every corner. They stay in releases 1.0 and 1.1, and are area (2,092 um2,
0.41%) that a later layout can recover by repairing hold on the routed and
extracted design alone.

SRAM estimates
--------------

The eight SRAM macros have a typical-corner timing view only. Every timing
figure that involves them is an estimate at the slow and fast corners and is
derated by 10% for that reason, and so are their clock-to-output arcs in the
block's Liberty models. The macros' address and mask pins carry a 0.04 ns
slew limit that no cell of the kit meets at the slow corner. Sign-off holds
them to the SDC's 1.5 ns, and the flow drives every SRAM input within
0.5 ns, the macro's default limit (``make sram-pins``, worst 0.393 ns at
the slow corner). Those slews lie beyond the 0.04 ns end of the macro's
tables, so the figures at the macro pins are estimates too.

Slot boundary
-------------

Release 1.0 could report an extra record at lag 125 to 127 of a slot when a
strong tag sat at lag 0 to 2 of the next slot and DETECT_THR lay below the
template's sidelobe, and the cancellation of that record could change the
tag's own record (review row S2). Release 1.1 removes it with the zone floor
of *beas-rre specification*, section *Slot boundary*, and software needs no
work-around for it.

The rule has limits that software may see:

* A responder at lags 119 to 127 is not reported when a stronger response at
  lags 0 to 2 of the next slot is over about four times as strong. This
  includes a first path in the zone whose later, stronger path lies there.
  The stronger response is reported in the next slot.
* Two tags at lags 0 to 2 of the next slot whose correlations interfere can
  still give a record in the zone, like a responder at that lag.
* The floor holds only for templates whose sidelobes stay under 22% of the
  main lobe. The reference model computes the figure for a template
  (``rre_model.sidelobe_ratio``). The bench's raised-cosine template has
  14.3%.
* After a strong responder at lag 121 to 127 is cancelled, its residual beyond
  the template raises the floor for the slot's later passes, so a much weaker
  zone responder in the same slot can go unreported.

Firmware should keep the largest template part at 4,096 or more and choose
the largest AMP_SHIFT for which RECIP stays below 65,536.

Spare cells and metal-only changes
----------------------------------

Revision C (release 1.4) is the 83.2 MHz grade laid out with clusters of spare cells, so that a
later fix of a few tens of gates can be made in the metal layers alone, without new base masks.
The spares are ordinary placed cells with their inputs tied off. A change rewires some of them
into the logic and leaves every cell where it is.

A cluster holds the cells that small fixes draw on. Release 1.1's functional ECO built its new
logic mostly from 2-input NAND and NOR gates, AOI and OAI gates with two or four inputs,
inverters, XOR gates and scan flops, and timing fixes need a strong buffer and delay cells. The
design's own flop with a reset is ``sdfrtp_1``, the scan flop with an asynchronous active-low
reset. It also serves as a flop without reset when ``RESET_B`` is tied high. A 2:1 select can be
made from ``a22oi_1`` and two inverters (``inv_2`` and a ``nand2_1`` with its inputs joined), so
the cluster holds no multiplexer. Each cluster
(``flow/revc/spare_cluster.tsv``) holds:

=================== ====== ===================================================
cell                count  use
=================== ====== ===================================================
``nand2_1``         2      general logic
``nor2_1``          2      general logic
``inv_2``           1      inversion, small buffering
``o21ai_1``         1      AND-OR logic
``a21oi_1``         1      AND-OR logic
``o22ai_1``         1      AND-OR logic
``a22oi_1``         1      AND-OR logic, two-way select
``xor2_1``          1      comparison, parity, counter bits
``buf_4``           1      drive of a long or loaded net, setup fixes
``dlygate4sd3_1``   2      hold fixes
``sdfrtp_1``        1      register, with or without reset
``conb_1``          1      tie cell of the cluster
=================== ====== ===================================================

A cluster covers 113.9 um2 of the cell rows. The flow places the clusters after the placement's
own repair and before legalization, on a diamond lattice whose sites lie 125 um in Manhattan
distance from every point they serve. The points served are the placed logic cells and every
free point of the core between the two SRAM columns, where later repair puts buffers on long nets
across cells that the placement left empty. The lattice's offset is chosen to need the fewest
sites, sites that fall on an SRAM or its 12 um halo move to the nearest free point, and cells left
beyond 125 um of every site get clusters of their own. A cluster whose site lies in the region of
a slice unit joins that unit's group, so that legalizing keeps it there. The 25 um between the
lattice's reach and the 150 um that every logic cell must keep to a whole cluster leave room for
legalizing the cluster's 15 cells, which spread over about 40 um. The final count, area share and
reach are in the spare report (``make revc-spare-report``) and in section *Revision C* below.

Every input of a spare, the flop's ``CLK``, ``RESET_B``, ``D``, ``SCD`` and ``SCE`` included,
is tied to the ``LO`` output of the cluster's ``conb_1`` over one net, ``spare_cNNN_tie``. A spare
flop thus sits in reset with its clock held low, and the outputs of all spares are left open.
The flow marks the spare gates, buffers, delay cells and tie cells dont_touch, so that timing
repair neither sizes nor removes them. The spare flops stay free, because a dont_touch flop
stops the clock tree builder, and nothing repairs them since they have no timed path.

Instances are named ``spare_cNNN_M``, cluster ``NNN`` and member ``M``, so that ``spare_*`` names
them all in a ``[frozen]`` except list or a report. ``views/revc/spare_map.csv`` gives each
spare's kind and place.

To bring a spare into use, a change disconnects its inputs from the tie net and connects them
to the logic, and connects its output to the loads it takes over. A spare flop also needs:

* ``CLK`` on a leaf net of its domain's clock tree near the cluster (a metal-only change cannot
  add a clock buffer, so the leaf's load and skew must be checked),
* ``RESET_B`` on the domain's synchronized reset net, or on the tie cell's ``HI`` output for a
  register without reset,
* ``SCE`` on the ``scan_en`` net of the nearest buffer of its tree,
* ``SCD`` in a scan chain: the chain is opened between two neighbouring flops of the same clock,
  the next flop's ``SCD`` moves to the spare's ``Q`` and the spare's ``SCD`` takes the previous
  flop's ``Q``. The chain is then one flop longer, and the scan patterns must be regenerated.

A metal-only change may touch the masks of the signal routing below the power grid: ``mcon``,
``met1``, ``via``, ``met2``, ``via2`` and ``met3``, and ``li1`` where the landing pads of new
``mcon`` vias on the cells' pins reach past the pins' own ``li1``. ``met4`` and ``met5`` carry the
power grid's straps, and the release's ``met4`` signal wires share that mask, so a change leaves
``via3``, ``met4``, ``via4`` and ``met5`` as they are, along with every cell, fill and tap cell
and every layer below ``li1``.

Revision C
~~~~~~~~~~

Revision C (release 1.4) keeps the 83.2 MHz grade's clocks, port budgets and SoC interface. Its
trees differ: clk_cfg is balanced against clk_core on the extracted wires of the routed layout,
and the leaves of clk_core that arrive more than 0.40 ns before its latest sink are delayed there
as well. The mean latencies at the pins and the ``clk_cfg`` window (``make revc-clock-report``
and ``make revc-clock-pair``, run 042) are:

======== ============== ============== ============== ============== =============================
corner   ``clk_core``   ``clk_cfg``    ``clk_rx``     ``clk_fab``    ``clk_cfg`` window
======== ============== ============== ============== ============== =============================
slow     3.169 ns       3.196 ns       1.786 ns       1.698 ns       0.570 ns early, 0.734 ns late
typical  1.758 ns       1.752 ns       0.970 ns       0.945 ns       0.227 ns early, 0.356 ns late
fast     1.166 ns       1.173 ns       0.639 ns       0.626 ns       0.120 ns early, 0.184 ns late
======== ============== ============== ============== ============== =============================

``clk_core`` reaches its sinks between 3.058 and 3.497 ns after its pin at the slow corner, the
SRAM clock pins last, and ``clk_cfg`` between 3.076 and 3.245 ns, so the pair spreads over
0.439 ns. The SoC may let ``clk_cfg`` reach its pin up to 120 ps before ``clk_core``'s edge at the
fast corner, against 38 ps in release 1.3.

The spare report of run 042 (``make revc-spare-report``) counts 191 whole clusters, 2,865 spare
cells with their tie cells, 21,747 um2 or 3.87% of the 562,063 um2 of standard cells (fill, decap
and tap cells left out). Every logic cell lies within 139 um of a whole cluster.
``views/revc/spare_map.csv`` gives each spare's kind and place.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change to revision C is made on its routed database and checked as a level of its own. The
project shows the method once (``make revc-metal-eco``, run 043): the six worst hold endpoints of
each mode at the fast corner, all registers behind AXI4-Lite inputs, each take a spare
``dlygate4sd3_1`` in front of them. The steps are:

1. Choose the change on the signed-off layout and its extracted wires, one mode a session
   (``flow/revc/metal_select.tcl``).
2. Take the nearest free spare of each kind needed, one whose inputs are all still on its
   cluster's tie net. Disconnect the inputs from the tie net and connect them to the logic, and
   connect the output to the loads it takes over (``flow/revc/metal_patch.tcl``). Every net that
   lost or gained a pin, tie nets included, loses its wires. No cell is added, moved or resized.
3. Route those nets alone (``flow/revc/metal_route.tcl``). The router moves neighbouring wires
   whatever their wire type, so in a scratch session from the patched DEF every other net is
   made special, with its wires as special wires, which the router routes around and never
   moves. The router gets no met4 capacity and detailed routing stops at met3. A spare whose pins
   the held wires shut in is left out and the next one taken.
4. Splice the routed nets into the patched DEF (``scripts/def_splice.py``), read it into a
   database of its own, check placement, grid and antennas, and write DEF and GDS
   (``flow/revc/metal_final.tcl``).
5. Sign it off against the start layout (``signoff/beas_rre_revc_metal.toml``): ``[frozen]``
   keeps ``base_layers``, ports, pins, pin order and outline, and the wires, vias and fill of
   ``via3``, ``met4``, ``via4`` and ``met5``, and a goal holds ``cells_added`` at 0. The rest of
   sign-off judges the changed layout as any other.

A functional change takes a netlist with the new logic as ``files.synth`` and its RTL, and a
spare flop also its clock, reset, scan enable and a place in a chain, as section *Spare cells
and metal-only changes* describes.

Hold from the AXI4-Lite inputs at the fast corner after the shown change, on the views'
extraction (``make revc-metal-port-hold``), is the same in ``func`` and ``shift``:

=========================== ==================== ====================
inputs                      before               after
=========================== ==================== ====================
``s_axil_bready``           +0.004 ns            +0.372 ns
``s_axil_wdata[0]``         +0.007 ns            +0.570 ns
``s_axil_wdata[27]``        +0.007 ns            +0.557 ns
``s_axil_wdata[29]``        +0.007 ns            +0.603 ns
``s_axil_wstrb[1]``         +0.008 ns            +0.587 ns
``s_axil_wstrb[2]``         +0.004 ns            +0.468 ns
every other input           +0.008 to +0.114 ns  +0.006 to +0.118 ns
=========================== ==================== ====================

Each AXI4-Lite input has zero minimum input delay, so its hold margin is what the block's own
input path holds. The other inputs keep 6 ps or more at ff, within 3 ps of their margin
before, since the new and rerouted wires couple to their nets. A later change can raise more of them in the same way, from
the spare delay cells of the clusters near the register port.

Revision C1
~~~~~~~~~~~

Revision C1 (release 1.5) is revision C with the register write channel's reset mended by a
metal-only change (``make revc1``, ``flow/revc1.mk``). The write channel starts no write while
the synchronized register reset or its synchronous copy is low, and ``s_axil_bvalid`` is gated
by the same term (*beas-rre specification*, section *Clocks and resets*). The change takes five
spares of the cluster nearest the write channel, two ``nand2_1``, an ``inv_2`` and two
``nor2_1``, and wires them as ``flow/revc1/settings.tcl`` lists:

================== ============ ====================================================
gate               cell         function
================== ============ ====================================================
``write_closed``   ``nand2_1``  NOT (``rst_cfg_sync_n`` AND ``rst_cfg_q_n``)
``start_n``        ``inv_2``    NOT ``write_start``
``start_open``     ``nor2_1``   ``write_start`` AND NOT ``write_closed``, now the
                                write capture gate's enable and ``write_accept``'s
                                next state
``response_n``     ``nand2_1``  NOT of the response flop, inputs joined
``response_open``  ``nor2_1``   the response flop AND NOT ``write_closed``, now the
                                input of ``s_axil_bvalid``'s output buffer
================== ============ ====================================================

``flow/revc1/patch.tcl`` finds the nets from instance pins and the cluster by distance, so the
same script makes the change on revision C's placed database in CI. The steps after the patch
are those of section *Metal-only changes*, and ``signoff/beas_rre_revc1.toml`` signs it off
against revision C's final layout. Its ``files.synth`` is the grade's synthesized netlist with
the same five gates added as new cells by the same script, which ``make revc1-equiv-synth``
proves equal to the mended RTL. A resynthesis of the mended RTL builds the lanes' partial
products anew, and sign-off's proof of the layout against it was left undecided there.

The SoC sees the same LEF abstract as revision C's, and the same clocks, latencies and port
budgets. ``s_axil_bvalid`` now passes two gates on its way out: its clock-to-output in the
Liberty views at the smallest load rises from 3.93 to 4.68 ns at the slow corner and from 1.42 to
1.64 ns at the fast one, well inside the port's 13.3 ns budget. ``make handoff-revc1`` builds the
views into ``build/revc1/handoff/`` and ``make handoff-revc1-commit`` copies its LEF and Liberty
files into ``views/revc1/``. The spare map of ``views/revc/`` holds for revision C1 but for the
five cells of cluster ``c187`` that the change takes (``spare_c187_0`` to ``spare_c187_4``).
