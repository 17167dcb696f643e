beas-rre design review
======================

Before design work, the plan was reviewed by reading it against the
requirements alone and working concrete cases through it step by step: area and
pin counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. A second reading of
the plan added the cases S1 to S5, and the reset-domain crossing check S6 and
S7. The change of release 1.1 (the zone floor at the slot boundary) was reviewed
the same way, on the requirements and the changed specification alone, and
gave the rows E1 to E9. The power change of release 1.2 (the SRAM read port clocked only when
it is used, ``revb/rtl.patch``) was reviewed on the patch, the RTL and the macro's own views,
and gave the rows P1 to P5. Each row below gives a fault shown by a failing case,
and the plan was changed where the "fix" column says so. The last column names
the test or run that covers the row. Where that test does not exist yet, the
README lists the row as open.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two opposite-phase responders overlap. A tap of I = -30,000 corrected
       by +5,000 gives -35,000, which wraps to +30,536 and makes a phantom peak.
     - serious
     - The corrected residual and each correction entry saturate to 16 bits,
       and template parts are limited to +/-32,767.
     - Bench run ``review``: a slot with full-scale overlapping responders,
       compared with the model bit for bit.
   * - R2
     - ``rst_rx_n`` pulses at tap 1,000 while the radio goes on. Counting
       2,048 taps shifts every later round, and ending on tlast processes a
       short round with stale data in its last slots.
     - serious
     - A round is accepted only when tlast comes with tap 2,047. An early
       tlast drops and counts the round. Tap 2,047 without tlast drops it
       and discards through the next tlast.
     - Bench runs ``rst_rx``, ``rst_core`` and ``framing``, each followed by
       good rounds whose records must match the model.
   * - R3
     - Shadows on ``clk_cfg`` reset with ``rst_cfg_n``, so a configuration
       reset in slot 5 zeroes the template for slots 5 to 15.
     - serious
     - Shadows live in ``clk_core``, reset only by ``rst_core_n``, loaded at
       the take.
     - Bench run ``rst_cfg``: the round in progress gives all its records.
   * - R4
     - Firmware writes half the template, a round is taken, then the rest.
       That round runs on a mixed template.
     - serious
     - Staging registers and a commit bit. A take copies only the committed
       set. A commit and a take on one edge give the take the older set.
     - Bench run ``config``: half of a new configuration staged across a
       take, and a commit swept across the take edge.
   * - R5
     - A lag history pushed by whole groups and never cleared freezes lags of
       the previous pass, so edges come out early and depend on ``LANES``.
     - serious
     - History cleared each pass, snapshot of the 17 lags ending at the peak,
       walk back from the peak, flag when the walk runs off the copy.
     - Bench run ``review``: a first path 15 lags before the peak, a pass-2
       peak near lag 0 after a pass-1 peak near lag 127, responders 12 taps
       apart.
   * - R6
     - A responder at lag 124 keeps only four template taps in its slot and
       is cancelled badly, leaving phantom responders.
     - serious
     - Each pass also reads and corrects the first eight taps of the next
       slot (zeros after tap 2,047).
     - Bench run ``review``: responders at lags 124 and 127, and at lag 127
       of slot 15.
   * - R7
     - Responders three taps apart leave 13% of the first after
       cancellation, and a later pass reports it as another tag.
     - serious
     - Lags within the guard distance (default 2) of a responder already
       found in the slot are excluded from the peak (see S1).
     - Bench run ``review``: two responders three taps apart, no duplicate
       record.
   * - R8
     - Responder 3's record leaves before pass 4 knows whether a further
       peak exists.
     - minor
     - Each record waits for the slot's next pass and carries a ``further``
       flag.
     - Bench runs ``workload`` and ``review``: slots with a fourth responder.
   * - R9
     - The macro's port-1 address and select pins face away from ``clk0``.
       With a stack against the die edge, 24 pins have no routing room.
     - serious
     - An outer channel of at least 30 um beside each stack, counted in the
       width.
     - The floorplan check in CI and a routed run with no opens.
   * - R10
     - The SRAM address and mask pins have a 0.04 ns transition limit that no
       sky130hd cell meets at ss, and the read data drive at most 27.6 fF.
     - serious
     - A run-time Liberty copy without the limit, a realistic limit in the
       SDC, the pins listed as macro pins with that reason, and read data
       registered beside the macro.
     - The electrical check of a full sign-off run.
   * - R11
     - A ``clk_fab`` tree from the north puts slice 1 too far from the mean
       arrival for port registers.
     - serious
     - ``clk_fab`` enters at the middle of the west edge and its tree is
       balanced across both slices.
     - The clocks check of a full sign-off run.
   * - R12
     - The farthest ``clk_core`` sinks are about 3 mm of route from the north
       pins, which puts insertion at 2.4 to 4.0 ns against 3.5 ns.
     - minor
     - A trunk of strong clock buffers to the die centre and an insertion
       budget per corner.
     - The skew and insertion script after the clock tree and after routing.
   * - R13
     - Timing ``clk_rx`` with ``clk_core`` in shift mode adds about 100 false
       hold buffers.
     - minor
     - ``clk_rx`` and ``clk_fab`` stay asynchronous in ``shift``, with the
       same reasons as in ``func``.
     - Shift-mode timing of a full sign-off run and the hold-buffer report.
   * - R14
     - Shift data drives the SRAM chip selects, so the macros read and write
       at random during shift.
     - minor
     - ``rre_sram`` holds both chip selects inactive while ``scan_en`` is 1.
     - The scan shift simulation, which shows no macro access while
       ``scan_en`` is 1.
   * - R15
     - A core event sent as a toggle fires a false status bit and ``irq``
       when ``rst_core_n`` alone resets the toggle.
     - minor
     - Events cross as pulses two core cycles long.
     - Bench runs ``rst_rx``, ``rst_core``, ``rst_cfg`` and ``rst_fab``: no
       status bit, event or ``irq`` rises from a reset alone, in mid-traffic
       and in a quiet state.
   * - R16
     - The unit table summed to 33,900, not the 35,000 stated.
     - minor
     - The table and its sum were corrected to 34,300.
     - The cell count at first synthesis, in the runs table.
   * - S1
     - A strong tag half a tap after lag 40 leaves a residual at lag 41 that
       passes 2 and 3 pick and refine inside the guard distance, so a weak tag
       at lag 80 only sets a flag.
     - serious
     - Lags within the guard distance of a responder already found are
       excluded from the peak selection, so each pass searches for a new
       responder and refinement takes no pass.
     - Bench run ``review``: a strong tag at lag 40.5 and a weak one at lag
       80 both give records.
   * - S2
     - An empty slot before a tag at lag 0 of the next slot reports a phantom
       at lag 127 and damages the real tag by cancelling it.
     - serious
     - Lag 128 is also computed, and a lag is a peak candidate only when its
       magnitude exceeds that of the next lag, so a rise towards lag 128 never
       wins. The extra group is charged to the pass.
     - Bench run ``review``: an empty slot followed by a tag at lag 0. Still
       open in a weaker form: the template's sidelobe three lags out of the
       main lobe is a local maximum at about 14% of the peak, so a strong tag
       at lag 0 to 2 of the next slot can still give a record at lag 125 to
       127 when DETECT_THR lies below that sidelobe (review case, round 1,
       slot 12). Closed in release 1.1 by the zone floor (rows E1 to E9):
       the ECO bench's ``review`` run fails on release 1.0's RTL at round 1,
       slot 12 (run 018), and passes, with its ``boundary`` and
       ``zone_full_scale`` cases, on the patched RTL and the ECO netlist
       (sign-off ``bench`` in runs 022 and 023).
   * - S3
     - With staging and shadows only, a second update started after a commit
       leaves the last committed set stored nowhere.
     - serious
     - A committed bank in ``clk_cfg`` is loaded from staging by the commit,
       and the take copies only that bank.
     - Bench run ``config``: configuration B committed, the next one half
       staged across the take; the round runs on B.
   * - S4
     - An asynchronous reset of one domain clears flops that the other of
       ``clk_core`` and ``clk_cfg`` samples inside its setup and hold window,
       so a take can copy mixed or metastable values. The same holds for a
       FIFO pointer cleared while the other side samples it.
     - serious
     - Flops sampled across the ``clk_core``/``clk_cfg`` boundary reset
       synchronously from a reset copy synchronized on both edges, and the
       committed data have no reset. Each CIR FIFO side is reset at once by
       either raw reset.
     - ``make reset-crossings`` (synthesized netlist, in CI) and
       ``make reset-crossings-final`` (routed netlist, in ``make signoff``):
       every register-to-register path whose launching register is cleared
       by a reset that does not clear the capturing one must be in the
       table of accepted crossings with its scheme. Bench runs ``rst_cfg``
       (``rst_cfg_n`` in the ``clk_core`` cycle of a take: the round runs on
       the whole committed set) and ``rst_core`` (``rst_core_n`` over an
       event pulse in flight: the event is counted once or not at all).
   * - S5
     - A tag at lag 0 reads the cleared history before lag 0 as zero, stops
       the edge walk there and gets a time 0.72 taps late, without a flag.
     - serious
     - Lags before 0 do not exist; a walk that reaches lag 0 above the edge
       threshold takes lag 0 as the edge and flags the record.
     - Bench run ``review``: a tag at lag 0 with ``edge_clipped`` set.
   * - S6
     - ``rst_cfg_n`` cleared the write handshake and the staging registers
       asynchronously. Asserted on the edge of a commit, it can leave the
       committed set mixed while the committed ``enable`` is set, and a take
       in the two or three ``clk_cfg`` cycles before the reset copy clears
       ``enable`` copies that set. Found by the reset-domain crossing check.
     - serious
     - The write channel and the staging registers reset synchronously from
       the reset copy, so a commit is whole or not made.
     - ``make reset-crossings``: no crossing of ``rst_cfg_n`` into the
       committed set. Bench run ``rst_cfg``: ``rst_cfg_n`` in each cycle
       around a commit; an answered commit is made whole and the round runs
       on it. A zero-delay simulation cannot mix a commit, so the step was
       seen to fail on copies of the RTL with a mixed or lost commit.
   * - S7
     - ``rst_rx_n`` clears the CIR FIFO's read side at once. Asserted on the
       edge that takes a round's last tap, it can leave the ingest with the
       round accepted and tap 2,047 not written, and the round is offered
       before the read side's reset reaches the ingest. Found by the
       reset-domain crossing check.
     - serious
     - An accepted round waits three cycles before it is offered, and the
       synchronized read-side reset, which arrives within them, drops it.
       The drop may go uncounted in that one case.
     - ``make reset-crossings``: the crossing is accepted under "result
       cancelled by the synchronized reset". Bench run ``rst_rx``:
       ``rst_rx_n`` in each cycle around the last tap either drops the round
       and counts it once or lets it be taken whole, changing once along the
       sweep, and a reset after the last tap was taken drops it.
       ``make rst-rx-last`` (release 1.2's RTL): ``rst_rx_n`` on, just
       before and after the clk_rx edge that takes tap 2,047 and the
       clk_core edge on which the ingest takes it. The round on the very
       edge is dropped and counted once in ``DROP_COUNT``, with
       ``EVENTS.dropped`` and ``irq``; one edge later it is taken whole. An
       uncounted drop needs the tap counter to see the take and the
       three-cycle wait not to see it. These are clk_core flops behind the
       same synchronized reset, so the zero-delay run cannot split them; a
       copy with the wait forced clear shows that such a split would drop
       the round with no sign. ``make rst-rx-last-fails`` shows the bench
       refusing three broken copies.
   * - S8
     - S6's synchronous reset leaves the write channel open while the reset
       copy still clears it. After an ``rst_cfg_n`` pulse with no ``clk_cfg``
       edge inside, a write presented at once is taken on the third edge
       after the release, the edge on which the copy clears the handshake and
       the staging bytes, so it lands nowhere and is never answered.
       ``s_axil_bvalid`` stays high for two or three edges of a reset, and a
       response waiting at a short pulse shows after the release with no
       write outstanding.
     - serious
     - The write channel starts no write while the synchronized reset or its
       copy is low, and ``s_axil_bvalid`` is gated by the same term, so the
       channel is shut and BVALID low from the assertion until the copy
       releases. The synchronous reset of S6 stays. Revision C1, a
       metal-only change on revision C.
     - Bench run ``regs`` (and ``+test=rst_cfg_write`` alone, ``make
       revc1-rst-cfg-write``): pulses with no ``clk_cfg`` edge and with one,
       a write presented in the first or second cycle after the release, and
       a response waiting at a short pulse and at an eight-cycle reset; every
       write taken is answered once, BVALID is low during the reset and never
       high with nothing outstanding. ``make revc1-rst-cfg-write-fails``
       shows the run failing on revision C's RTL.
   * - E1
     - Two tags at lags 0 and 2 of slot s+1, of 0.5 and 1.0 in opposite
       phase, sum to a correlation that peaks at lag 127 of slot s (m(127)
       220,096, m(128) 169,503, floor 105,884), so slot s records lag 127 and
       its cancellation changes the tags' record.
     - serious
     - None in the design: the pair cannot be told from a responder at lag 127
       in the correlation. The specification states that the guarantee is for
       one tag.
     - ``tests/test_boundary_limits.py``: the pair gives the zone record, and
       either tag alone gives none.
   * - E2
     - The floor of a quarter protects only templates whose sidelobes stay
       below it. Two spikes three taps apart (a sidelobe of 50%) still give
       records in the zone.
     - serious
     - The specification requires a template whose largest candidate
       sidelobe is under 22% of its main lobe, and the model computes it
       (``sidelobe_ratio``).
     - ``tests/test_boundary_limits.py``: every bench template has 14.3%, and
       the two-spike template gives a zone record.
   * - E3
     - A first path of 0.2 at lag 122 before a path of 1.0 at lag 130 of the
       same tag is lost from slot s and reported at lag 2 of slot s+1.
     - serious
     - None in the design: it is what the floor gives up. The specification
       states it beside the table of given-up amplitudes.
     - ``tests/test_boundary_limits.py``: 1.0 records lag 122, 1.1 records
       nothing in the zone and lag 2 in slot s+1.
   * - E4
     - Lag 119 is computed in the group of lags 116 to 119, so the claim that
       the zone starts on a group boundary reads as false, and the
       precursor of a tag at lag 1 or 2 lies inside the zone, not outside.
     - minor
     - The specification says that a lag is judged in the compare-select of
       the group after it, so lag 119 is judged with the group at 120, and
       gives the precursor's lags per tag position.
     - Bench run ``review``: zone responders at lags 119 and 120.
   * - E5
     - The text under the table of given-up amplitudes named the wrong
       column for the sidelobe position and the rise of the main lobe.
     - minor
     - The text was corrected against the table.
     - ``model/boundary_figures.py`` prints the table.
   * - E6
     - The edge quotient can be 0 (EDGE_FRAC 32, m(48) 56,354, Te 56,464,
       m(49) 310,676), not 1 to 64 as stated.
     - minor
     - The specification says 0 to 64. The RTL and model already computed the
       floor division.
     - The bench compares every record's time with the model.
   * - E7
     - With a small template (largest part 2,000), a strongly clipped
       responder saturates a and leaves half its pulse, which gives false
       records (this predates release 1.1).
     - minor
     - The specification asks firmware to keep the largest template part at
       4,096 or more and to pick the largest AMP_SHIFT.
     - None: a firmware rule, not a behaviour of the block.
   * - E8
     - A slot whose passes all decide late (three responders at lags 119, 123
       and 127 of amplitude 0.3) took 1,104 cycles with the first RTL of
       release 1.1, over the 1,100 of the cycle budget.
     - serious
     - A pass whose best candidate is in the zone decides in the cycle
       after the last group's absolute values, which give the floor, without a
       separate check cycle, so a late pass costs six cycles. Slot 15, whose
       floor is always zero, judges its zone lags at once, as release 1.0 did.
       The release of the set is unchanged.
     - Bench run ``review``: round 3, slot 14, with three late passes, takes
       1,095 cycles (run 018).
   * - E9
     - The specification did not say whether the next slot's first pass can
       read a tap that the slot's last pass is still writing back.
     - minor
     - The specification states that a corrected tap is written three cycles
       after its read and read again at least ten reads later.
     - Bench runs ``review`` and ``backpressure``: responders at lag 127 and
       lags 124 to 127 cancelled into the next slot.
   * - P1
     - A read keeps port 1's wordline and sense enable on while clk1 is low
       (the macro's control netlist: ``wl_en = clk_bar & cs``), and precharge
       runs only while clk1 is high. With clk1 gated on cs1 alone, the row
       stays open until that macro's next read, so a corrected tap written
       three cycles after its read (1,152 such writes in the workload) and
       each round's fill of row 127 write into an open row.
     - serious
     - The gate also opens in the cycle after each read (``read_pending``)
       and while rst_core_n is asserted, so every read ends at the next edge,
       as in release 1.1, and a reset closes any row left open.
     - Not seen by the bench, whose macro model checks collisions only at
       the falling edge of clk1. A scratch copy of the model that flags a
       port 0 write while a port 1 row is open found none with the fix, in
       the tests ``workload`` and ``review``. Not simulated at circuit level.
   * - P2
     - Gating port 0 on cs0 freezes the macro's registered write, so a later
       read of that address returns X: the workload fails at record 80.
     - serious
     - Port 0 keeps the free clock. A closing edge after each write would
       also work and save about 16 mW more, which the power goal does not
       need.
     - All twelve bench runs (sign-off ``bench``).
   * - P3
     - No test sees whether the gate gates: with its enable tied to 1, or
       its scan enable tied to 0, the tests ``workload`` and ``review`` still
       pass.
     - minor
     - None in the locked bench, which stays as it is. An own bench on the
       round store (``revb/tb/tb_read_gate.sv``) compares every port 1 clock
       edge of the eight macros with the reads, the edge after each read,
       reset and scan shift, on the RTL with the kit's cell models.
     - ``make revb-read-gate``: 4,000 cycles, 2,615 port edges expected and
       seen, 29,385 gated, none differing. ``make revb-read-gate-fails``: a
       gate always open, no closing edge after a read, none at reset and a
       gate that scan does not open are each refused. Both in CI.
   * - P4
     - The reset reaches the eight new gates through their enables. The
       reset-crossing table would accept them only through the ``u_store.*``
       row for data words, whose reason does not apply.
     - minor
     - The revision has its own table, ``constraints/reset_crossings_revb.tsv``,
       with a row for the gates.
     - ``make revb-reset-crossings-final``.
   * - P5
     - The first comment said that dout1 holds the last read. The kit's model
       and the macro drive dout1 anew after every edge of clk1.
     - minor
     - The store uses dout1 only in the cycle after a read (``read_pending``),
       and the comment says what the gate does instead.
     - Bench, all runs.
