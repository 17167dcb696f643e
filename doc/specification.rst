beas-rre specification
======================

beas-rre finds up to three ranging responders in each of the 16 response slots
of a UWB ranging round. The radio delivers the round's channel impulse
response (CIR) as 2,048 complex taps. We store it in SRAM, correlate each slot
against an 8-tap pulse template, take the strongest path, cancel it from the
stored residual and search again. For each responder found, the block emits a
64-bit record with the first-path time in ticks of 15.65 ps. A 128-bit
raw-sample stream from the radio to the SoC fabric also passes through the
block in two register slices.

The block is one flat level, ``beas_rre``, in sky130hd at 75 MHz. Ports and
registers are listed in *beas-rre interface*; this document fixes the
behaviour, the arithmetic and the budgets that verification needs. Every
number that a test checks is given here once.

Round processing
----------------

A round arrives on ``s_cir_*`` at up to one tap per ``clk_rx`` cycle. A tap
word holds I in bits 15:0 and Q in bits 31:16, both two's complement. The
ingest unit moves each tap through an asynchronous FIFO into ``clk_core`` and
writes it into the fill set of SRAMs. Tap t (0 to 2,047) goes to bank
``t mod 4`` at address ``t div 4``, which is address 32s + (t mod 128) div 4
of slot s = t div 128. Any four consecutive taps of a slot therefore sit in
four different macros.

Framing
~~~~~~~

The ingest counts taps from 0. A round is accepted only when ``s_cir_tlast``
comes with tap 2,047. An accepted round waits three ``clk_core`` cycles
before it is offered to the engine, and the FIFO is not read in that time.

* A tap with ``s_cir_tlast`` before tap 2,047 ends the round early. The round
  is dropped, ``EVENTS.dropped`` is set and ``DROP_COUNT`` counts it. The next
  tap is tap 0.
* Tap 2,047 without ``s_cir_tlast`` drops the round in the same way. Taps are
  then discarded up to and including the next one with ``s_cir_tlast``, and
  the tap after that is tap 0. A reset ends the discard and counts nothing
  more.
* A reset of either side of the CIR FIFO drops the round in flight and counts
  it, unless ``rst_core_n`` itself is asserted (the count then restarts). A
  round is counted once the ingest has read one of its taps. Taps still in
  the CIR FIFO when the reset comes are discarded without a count. A round in
  its three-cycle wait counts as in flight, but a round already offered to
  the engine is kept and processed when only ``rst_rx_n`` is asserted. The
  tail of a round cut by a reset ends with an early ``s_cir_tlast``, so it is
  dropped by the first rule.

A dropped round's set is never handed to the engine, and the ingest refills
the same set.

Set ownership
~~~~~~~~~~~~~

There are two sets (A and B) of four macros. After ``rst_core_n`` the ingest
owns set A and the engine owns nothing. When a round is accepted, the engine
takes it as soon as the engine is idle and the committed configuration has
``CTRL.enable`` set. The take swaps the sets: the engine gets the filled set,
the ingest gets the other one. While the engine still holds its set, or while
no enabled configuration is committed, the ingest keeps its accepted round,
reads nothing more from the FIFO, and ``s_cir_tready`` falls once the FIFO is
full. The engine releases its set only after its last write-back has been
written.

Engine passes
~~~~~~~~~~~~~

The engine works through slots 0 to 15 in order, in up to four passes per
slot:

==== ============== ==================================
pass cancels        searches for
==== ============== ==================================
1    nothing        responder 1
2    responder 1    responder 2
3    responder 2    responder 3
4    responder 3    a further peak, reported as a flag
==== ============== ==================================

A pass streams residual taps r[0] to r[137] of the slot: taps 0 to 127 of the
slot, then taps 0 to 9 of the next slot, so that a pulse near lag 127 is
correlated and cancelled whole and the start of the next slot can be judged
(see *Slot boundary*). For slot 15, taps 128 to 137 read as zero, are never
corrected and are never written. Each tap is read from its bank,
corrected, written back to the same address and used for correlation in the
same pass. A pass whose peak is not above the detection threshold ends the
slot. An empty slot therefore stops after pass 1 even with a threshold of
zero, because its peak is zero.

Arithmetic
----------

All values are integers. ``>>>`` is an arithmetic shift right (floor
division by a power of two). ``sat16(x)`` clamps x to -32,768 .. 32,767.
The template T[0..7] and the residual r are complex with 16-bit parts
(TI, TQ, rI, rQ).

Template
~~~~~~~~

Template parts lie in -32,767 .. 32,767. A register write of -32,768 to a
template part is stored as -32,767, so a conjugate never overflows.

Correlation
~~~~~~~~~~~

For lag L = 0 .. 130::

    cI(L) = sum over k = 0..7 of ( TI[k] * rI[L+k] + TQ[k] * rQ[L+k] )
    cQ(L) = sum over k = 0..7 of ( TI[k] * rQ[L+k] - TQ[k] * rI[L+k] )

This is conj(T[k]) times r[L+k], exact. Each part fits in 36 bits signed.
Lags 128 to 130 are computed only to judge the lags before them (see the peak
rule).

Magnitude
~~~~~~~~~

::

    m(L) = ( max(|cI|, |cQ|) + (min(|cI|, |cQ|) >> 1) ) >> 11

m(L) is unsigned and below 2^24.

Peak
~~~~

Lag L (0 .. 127) is a candidate when all three hold:

* m(L) > m(L + 1). A lag on a rise towards a later lag never wins, so a
  responder at the start of the next slot, whose correlation peaks at lag 128,
  gives no record in this slot.
* ``abs(L - F) > GUARD`` for every lag F of a responder already found in this slot.
  Each pass therefore looks for a new responder. The residual of one already
  found cannot use up a pass.
* For L = 119 .. 127, m(L) > Z, where the zone floor is::

      Z = max( m(128), m(129), m(130) ) >> 2

  These nine lags form the boundary zone. Lags 0 to 118 have no floor.

The peak lag Lp is the candidate with the largest m, the smallest lag on a tie,
and the peak P = m(Lp). With no candidate, P = 0. The pass finds a responder
when P > DETECT_THR.

Slot boundary
~~~~~~~~~~~~~

A responder near the start of the next slot leaves its correlation in this
slot's last lags. With the template of the bench, a responder whose main lobe
is at lag M has sidelobes at M - 1 to M - 7 of 68.8, 12.5, 14.3, 9.5, 0.9,
0.8 and 0.2% of the main lobe, and the one at M - 3 is a local maximum. For a
tag at lag 0, 1 or 2 of the next slot, M is 128, 129 or 130, and that
sidelobe lies at lag 125, 126 or 127. Without the zone floor it is a
candidate, gives a record whenever it is above DETECT_THR, and its
cancellation, which reaches the first taps of the next slot, damages the
tag's own record there. Release 1.0 had this fault (review row S2). It read
taps 0 to 7 of the next slot, computed lags 0 to 128 and had no zone floor,
and is otherwise the same as release 1.1, which this document describes.

The zone floor removes it. Every sidelobe M - 1 to M - 7 of a main lobe at
128 to 130 falls in lags 119 to 127, and the floor is a quarter of that main
lobe, well above the largest sidelobe (14.3%, or 16% after the magnitude
approximation). For one tag at lag 0, 1 or 2 of the next slot, no lag of the
zone can then win, at any DETECT_THR, and the slot leaves the next slot's
taps untouched, so the tag's record is the one it has with this slot empty.
A single-path responder at lags 119 to 127 with nothing at the start of the
next slot is kept, because its own lags 128 to 130 lie on its falling side
and are at most 68.8% of its peak.

A lag is judged once its right neighbour is known, so lag 119 is judged in
the compare-select of the group that starts at lag 120. With three, four and
five lanes that group starts the zone, and every group judges either zone
lags alone or none.

The floor protects only templates whose sidelobes stay below it. Firmware
must write a template whose magnitude m, correlated against itself, has no
local maximum at offsets -1 to -7 above 22% of its main lobe (a quarter, less
the 11.8% that the magnitude approximation can add). The bench's template has
14.3%. A template with a larger sidelobe, such as two spikes three taps
apart, can still give a record in the zone (``rre_model.sidelobe_ratio``
gives the figure for a template).

The rule gives up a weak responder in the zone next to a strong tag across
the boundary. The table lists the smallest amplitude, against a tag of
amplitude 1 at lag t of the next slot, at which a responder at lag L of this
slot still gives its record (a record within one lag of L). The figures come
from the reference model without noise, over phases in steps of 30 degrees,
with DETECT_THR at 1,000 (``model/boundary_figures.py``).

======= = ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
release t L=117 118   119   120   121   122   123   124   125   126   127
======= = ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
1.1     0 0.02  0.02  0.26  0.26  0.26  0.28  0.26  0.34  0.86  0.96  never
1.1     1 0.02  0.02  0.26  0.26  0.26  0.26  0.28  0.26  0.34  0.86  never
1.1     2 0.02  0.02  0.26  0.26  0.26  0.26  0.26  0.28  0.26  0.34  0.86
1.0     0 0.02  0.02  0.02  0.02  0.02  0.10  0.16  0.02  0.76  0.60  never
1.0     1 0.02  0.02  0.02  0.02  0.02  0.02  0.10  0.16  0.02  0.76  never
1.0     2 0.02  0.02  0.02  0.02  0.02  0.02  0.02  0.10  0.16  0.02  0.76
======= = ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

In release 1.1 a responder in the zone must be about a quarter of the tag or
stronger, and at the tag's sidelobe three lags before its main lobe (M - 3)
0.86 of it. Release 1.0 reported such responders at smaller amplitudes, but
its 0.02 at M - 3 is the sidelobe's own false record. At M - 2 and M - 1, on
the rise of the tag's main lobe, both releases need nearly the tag's
amplitude or lose the responder, through the rule m(L) > m(L + 1).

The same holds for a responder's own multipath. A first path in the zone
whose stronger later path lies at lag 128 to 130 is given up when that path
is over about four times stronger (a first path of 0.2 at lag 122 and a path
of 1.0 at lag 130, for example). The stronger path is then reported in the
next slot, at lag 0 to 2.

Two tags at lags 0 to 2 of the next slot can interfere so that their summed
correlation peaks in the zone, above every lag after it. With tags of 0.5 at
lag 0 and 1.0 of opposite phase at lag 2, m(127) is 220,096 against m(128)
of 169,503 and a floor of 105,884, so lag 127 is a candidate like any real
responder there. The guarantee above is therefore for one tag. Such a pair
is indistinguishable from a responder at lag 127 in the correlation alone.

The pulse itself reaches further back than the template. Its precursor
makes local maxima of about 0.18% of the tag's peak, ten lags before the
main lobe (740 for a tag of amplitude 1, 1,524 at full scale and 1,989 for a
tag clipped by the radio at three times the template). For a tag at lag 0
that is lag 118, outside the zone. For a tag at lag 1 or 2 it is lag 119 or
120, inside the zone and under the floor. Outside the zone these maxima lie
at the level of the noise of a real CIR (about 1,700 at the bench's noise),
and give a record only with DETECT_THR below them. Such a record's
cancellation ends at tap 125 of this slot, so the tag's record is unchanged.

The floor also applies in a slot's later passes. After a strong responder at
lag 121 to 127 is cancelled, what is left of its pulse beyond the template
(the residual at lags 128 to 130, which the correction of taps up to 134
does not reach) sets the floor. After a responder of 2.2 times the template
at lag 127, whose correction saturates, a responder of 0.1 at lag 120 is not
reported, and neither is the residual at lag 124 that release 1.0 reported
as a second responder with the further flag on the first. Noise can also lift a weak tag's sidelobe over
the floor, whose margin is 9% of the tag's main lobe. That needs a tag under
about 20 times the noise and a DETECT_THR near the noise, where noise alone
already gives records.

Leading edge
~~~~~~~~~~~~

The edge threshold is::

    Te = min( P, max( NOISE_THR, (P * EDGE_FRAC) >> 8 ) )

The edge search walks back from the peak over L = Lp - 1, Lp - 2, ...,
down to max(0, Lp - 16), and stops at the first L with m(L) < Te. The
leading edge is then E = L + 1, with lo = m(L) and hi = m(E).

If the walk ends without stopping, the leading edge is the earliest lag
searched, E = max(0, Lp - 16), and the record's ``edge_clipped`` flag is set.
Lags before 0 do not exist, so a responder at lag 0, or one whose rise starts
before lag 0, is flagged rather than timed late.

Interpolation and time
~~~~~~~~~~~~~~~~~~~~~~

One tap is 64 ticks (1.0016 ns, one tick 15.65 ps). When the edge is not
clipped, the crossing lies between lag E - 1 and lag E::

    q    = min( 63, floor( 64 * (Te - lo) / (hi - lo) ) )
    time = ( SLOT_BASE + s * SLOT_PITCH + 64 * (E - 1) + q ) mod 2^32

Here hi >= Te > lo, so the quotient is 0 to 64 before the clamp. When the
edge is clipped::

    time = ( SLOT_BASE + s * SLOT_PITCH + 64 * E ) mod 2^32

Amplitude and correction
~~~~~~~~~~~~~~~~~~~~~~~~

A pass that finds a responder scales the template for the next pass::

    sI = sat16( cI(Lp) >>> AMP_SHIFT )
    sQ = sat16( cQ(Lp) >>> AMP_SHIFT )
    aI = sat16( (sI * RECIP) >>> 15 )
    aQ = sat16( (sQ * RECIP) >>> 15 )
    dI[k] = sat16( (aI * TI[k] - aQ * TQ[k]) >>> 12 )
    dQ[k] = sat16( (aI * TQ[k] + aQ * TI[k]) >>> 12 )

a is the amplitude in units of 1/4,096. For a residual that equals
alpha times the template at lag Lp, cI(Lp) is alpha times the template energy
E_T = sum of TI^2 + TQ^2, so firmware sets RECIP = round(2^(AMP_SHIFT + 27) /
E_T) and picks the largest AMP_SHIFT for which RECIP lies below 65,536, so
that RECIP keeps the most bits. For example a template with parts near 16,384
has E_T near 2^32, and AMP_SHIFT = 20 gives RECIP = 32,768. Because a
saturates at 32,767, about eight times the template, a template whose largest
part is small leaves part of a strong responder in the residual. Firmware
should keep the largest template part at 4,096 or more.

In the next pass, each tap r[Lp + k] (k = 0 .. 7) is corrected as it is
read::

    rI = sat16( rI - dI[k] )
    rQ = sat16( rQ - dQ[k] )

and the corrected value is written back and correlated, three cycles after
its read. The next slot's first pass reads the same taps as its taps 0 to 6
at least ten reads later, so it always sees the corrected values. Taps 128 to
137 of slot 15 are zeros and are not corrected. Saturation keeps a tap of -30,000
corrected by +5,000 at -32,768 instead of wrapping to a large positive value.

Records
-------

A pass p of 1 to 3 that finds a responder makes record p - 1 (responder index
0 to 2) of the slot. The record waits until the slot's next pass has decided,
and its ``further`` flag is set when that pass finds a responder too. For
responder index 2 that is pass 4, whose own peak makes no record. A slot whose
pass p finds nothing ends, and its last record, if any, has ``further`` clear.
Records leave in order of slot and responder index through an 8-entry record
FIFO on ``m_res_*``. When the FIFO cannot take a record, the engine waits, so
no record is lost.

======= ============= =========================================================
bits    field         meaning
======= ============= =========================================================
31:0    time          first-path time in ticks, as above
47:32   peak          P >> 8
51:48   round         round number, bits 3:0 (rounds taken since rst_core_n,
                      the first is 0)
55:52   slot          slot s
57:56   responder     responder index 0 to 2
58      further       the next pass of the slot found a responder
59      edge_clipped  the edge search reached lag 0 or lag Lp - 16 above Te
63:60   reserved      zero
======= ============= =========================================================

Configuration
-------------

Software writes the configuration over ``s_axil_*`` into staging registers in
``clk_cfg``. A write of 1 to ``CTRL.commit`` copies the whole staging set into
the committed set, also in ``clk_cfg``, in one cycle. When the engine takes a
round, it copies the committed set into shadow registers in ``clk_core``,
which only ``rst_core_n`` resets. A half-written update therefore never
reaches a round, software may start the next update as soon as it has
committed, and a write never changes a round in progress.

A commit and a take on the same ``clk_core`` edge give the take the committed
set from before that edge; the new set goes to the next round.

The configuration holds the template, DETECT_THR, NOISE_THR, EDGE_FRAC, GUARD,
RECIP, AMP_SHIFT, SLOT_BASE, SLOT_PITCH and ``CTRL.enable``. The engine takes
rounds only while the committed ``enable`` is set.

Cycle budget
------------

With four lanes a slot of four passes takes at most 1,100 ``clk_core``
cycles, and a round of 16 such slots at most 17,600, inside the minimum round
interval of 1 ms (75,000 cycles). A slot is counted from the cycle its first
pass starts to the cycle the next slot's first pass starts (for slot 15, the
cycle the set is released). A round is counted from its take to its release.
Both counts assume that ``m_res_tready`` is held high. ROUND_COUNT and
``STATUS.busy`` change at the release, when up to eight of the round's records
may still wait on ``m_res_*``. The engine keeps the
longest slot of the last finished round in ``PERF_SLOT_MAX`` and the length of
that round in ``PERF_ROUND``; the testbench reads them and prints ``FIGURE slot_cycles N``
and ``FIGURE round_cycles N``.

The lanes are lag-parallel. With N lanes (parameter ``LANES``, 3 to 5) a lane
computes one lag of a group of N, one template tap per cycle, so a group
takes eight cycles, and a pass covers lags 0 to 130 in ceil(131 / N) groups
(264 cycles with four lanes). A slot of four passes then takes at most
``4 (8 ceil(131 / N) + 11)`` cycles, which is 1,452 with three lanes and 908
with five. The 11 cycles a pass, for pipeline fill, drain and the scaling
between passes, are an average over the slot, not a budget for each pass. The
loop from SRAM read to residual write-back takes at most six cycles, and the
peak compare-select across lanes takes one.

The boundary zone costs nothing with four lanes, whose last group (lags 128
to 131) already held lags 129 and 130 in release 1.0. With three or five
lanes it adds one group, eight cycles a pass. The two extra taps of the next
slot are read while the lanes work on earlier groups.

The zone does move some decisions later. A pass reports its result after the
group that holds lag 127, and that report is final unless a zone lag is above
the best of lags 0 to 118, or lag 127 is still eligible and above the best
lag so far. Otherwise the pass decides late, in the cycle after the last
group's absolute values are known, since only they give the zone floor. The
next pass's first lane operation then comes 14 cycles after the last group's
last one instead of 8, so each late pass costs six cycles. A pass whose
result already clears DETECT_THR before the zone starts the next pass early,
as in release 1.0, and restarts it if a zone lag wins. Slot 15 reads zeros
past lag 127, so its zone floor is zero, its zone lags compete with the others
at once, and only lag 127 can make it late, as in release 1.0. In the bench's
review run, round 3, slot 14 is built so that three passes decide late, and
takes 1,095 cycles, the longest slot of the bench (run 018).

Clocks and resets
-----------------

================ ========== ========================================= ==========================================
clock            period     source                                    domain
================ ========== ========================================= ==========================================
``clk_core``     13.333 ns  SoC PLL                                   engine, store, ingest read side, records
``clk_cfg``      26.667 ns  SoC divide-by-2 of clk_core, edge-aligned registers and AXI4-Lite
``clk_rx``       16.026 ns  radio baseband, asynchronous              CIR port and FIFO write side
``clk_fab``      20.000 ns  SoC fabric, asynchronous                  pass-through only
================ ========== ========================================= ==========================================

``clk_cfg`` is timed as a clock generated from ``clk_core``, so paths between
the two are ordinary one-period paths. A ``clk_cfg`` flop samples every second
``clk_core`` edge. An event that the core passes to ``clk_cfg`` is a pulse of
exactly two core cycles, which one ``clk_cfg`` edge sees once. Toggles are not
used, because a reset of one side alone would fire them.

``clk_rx`` reaches the core only through the FIFO's Gray pointers and two-flop
synchronizers. ``clk_fab`` meets no other domain.

Each domain has its own active-low reset, asserted asynchronously and
released through a reset synchronizer two cycles after the input rises. In
``shift`` and capture the synchronizers are bypassed by ``test_mode``.

Every flop whose output the other of ``clk_core`` and ``clk_cfg`` samples
(the committed configuration's ``enable``, the event pulses, the status and
performance registers) resets synchronously, from a copy of its own domain's
reset that is synchronized on both edges. A reset of one domain alone then
changes these flops only on a clock edge, which the other domain's timed
paths cover, and can never clear them inside the sampling domain's setup and
hold window. The committed configuration's data have no reset, so a take
always copies stable values.

The write handshake flops and the staging registers also reset
synchronously from that copy, so ``rst_cfg_n`` clears them on the second or
third ``clk_cfg`` edge after it falls, never near an edge. A commit therefore
copies either the whole staging set or nothing. An asynchronous clear there
could meet a commit edge and leave a mixed committed set that a take copies
before the committed ``enable`` is cleared. The clear needs ``clk_cfg`` to run
while ``rst_cfg_n`` is low.

The register write channel starts no write while ``rst_cfg_n`` or the
synchronous copy is low, and ``s_axil_bvalid`` is gated by the same term.
What its ports show during and after the reset is stated in *beas-rre
interface*, section *Where requests meet*.

The CIR FIFO's read side is held in reset by either ``rst_core_n`` or
``rst_rx_n``, and its write side by either, each released in its own domain.
The raw reset of the other side asserts the reset at once, so a side never
reads a pointer of the other side while that pointer is being cleared. A
``rst_rx_n`` that clears the read side on the ingest's clock edge can leave
the ingest with a mixed view of that edge. The ingest sees the read side's
reset through a two-flop synchronizer, at most three edges later, and then
drops the round, which is why an accepted round waits three cycles. If the
edge that the reset met was the one that took the round's last tap, the drop
may go uncounted.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

================ ==================================================================
reset            effect
================ ==================================================================
``rst_rx_n``     Both FIFO sides empty. The round in flight is dropped and counted.
                 ``s_cir_tready`` stays low until both sides are out of reset.
                 The engine and the registers go on.
``rst_core_n``   Both FIFO sides empty. The engine drops its round, the shadows
                 return to their defaults, the record FIFO empties and the ingest
                 owns set A again. ``m_res_tvalid`` is low during the reset. The
                 core counters (DROP_COUNT, ROUND_COUNT, PERF_*),
                 ``STATUS.busy`` and ``STATUS.held`` clear on the second or
                 third ``clk_core`` edge after the fall, which after a shorter
                 pulse follows the release. A read before then returns the old
                 values. The staging and committed registers keep their
                 values. Events in flight may be lost, but no event is raised
                 by the reset.
``rst_cfg_n``    Events, ``STATUS.staged`` and ``irq`` clear at once. The
                 register write channel shuts as *beas-rre interface*,
                 section *Where requests meet*, states. The staging
                 registers and the committed ``enable`` return to their
                 defaults on the second or third ``clk_cfg`` edge. The read
                 channel is not ready during the reset. The engine finishes
                 its round on its shadows, and takes no new round until
                 ``enable`` is committed again. Records keep flowing.
``rst_fab_n``    Both slices empty. ``s_raw_tready`` and ``m_raw_tvalid`` are low
                 during the reset.
================ ==================================================================

No port accepts a new transfer while the logic behind it is in reset, and a
port becomes ready at the earliest on the third rising edge of its clock
after its reset input rises. The register write channel's readiness around
``rst_cfg_n``, with a write it had captured when the reset fell, is stated in
*beas-rre interface*, section *Where requests meet*.

Modes and test
--------------

There are two modes, ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and all four clocks run at 25 MHz from the tester. Every
flop is a scan flop, and every clock gate passes the clock while ``scan_en``
is 1. There are eight chains: 0 to 4 hold ``clk_core`` flops, 5 ``clk_cfg``,
6 ``clk_rx`` and 7 ``clk_fab``, so no chain crosses a domain. No chain ends
on a synchronizer's first stage. While ``scan_en`` is 1 the SRAM wrappers
hold both chip selects inactive, so shift data never reaches a macro.

Floorplan
---------

The die is a 1.4:1 rectangle sized for 45% utilization with the macros
counted, and its outline was fixed at the RTL freeze. The frozen netlist has
457,743 um2 of standard cells with every flop counted as its scan flop, and
the eight macros take 2,276,308 um2. At 45% that asks for a core of
6,075,669 um2, which at 1.4:1 and snapped up to the site (0.46 um) and the
row (2.72 um) is 2,916.86 x 2,083.52 um. A core margin of 10 um, snapped the same
way, gives 10.12 um at the sides and 10.88 um at the top and bottom, so the
die is 2,937.10 x 2,105.28 um (6,183,418 um2, within the limit of
6,190,000 um2). The floorplan reads the die from the flow's settings rather
than from the netlist, so a later fix to the RTL or an ECO cannot move it. Set A stands as a stack of four macros near the west side and set
B near the east side, with 60 um channels between macros and an outer
channel of at least 30 um beside each stack. Each macro's port-0 control edge,
with ``clk0``, faces the centre (west stack mirrored, east stack as drawn), so
the port-1 address and select pins face outward into the outer channel. The
engine fills the centre column, with the ingest at its south end under the CIR
pins and the timestamp unit and registers at its north end under the result
and register pins. The pass-through runs in a corridor of about 150 um between
the west edge and set A's outer channel, slice 1 at its south end and slice 2
at its north end. Signals route on met1 to met4, and met5 carries power only.
