beas-rre interface
==================

This is what is seen at the ports and registers of ``beas_rre``. The
behaviour behind them is fixed in *beas-rre specification*.

Ports
-----

Every stream follows AXI4-Stream rules: a transfer happens on a rising edge
where valid and ready are both 1, and a source holds valid and its data until
the transfer. The register port follows AXI4-Lite.

================== ===== ======== ========== ================================================
port               dir   width    clock      meaning
================== ===== ======== ========== ================================================
clk_core           in    1                   main clock, 13.333 ns
clk_cfg            in    1                   clk_core divided by 2, edge-aligned
clk_rx             in    1                   radio clock, 16.026 ns, asynchronous
clk_fab            in    1                   fabric clock, 20.000 ns, asynchronous
rst_core_n         in    1        async      engine, store, ingest read side, records
rst_cfg_n          in    1        async      registers
rst_rx_n           in    1        async      CIR port and FIFO write side
rst_fab_n          in    1        async      pass-through
s_cir_tdata        in    32       clk_rx     tap: I in 15:0, Q in 31:16
s_cir_tlast        in    1        clk_rx     marks tap 2,047
s_cir_tvalid       in    1        clk_rx
s_cir_tready       out   1        clk_rx
m_res_tdata        out   64       clk_core   record (see Records)
m_res_tvalid       out   1        clk_core
m_res_tready       in    1        clk_core
s_axil_aw*         in    8        clk_cfg    awaddr, awvalid; awready out
s_axil_w*          in    32       clk_cfg    wdata, wstrb (4), wvalid; wready out
s_axil_b*          out   2        clk_cfg    bresp, bvalid; bready in
s_axil_ar*         in    8        clk_cfg    araddr, arvalid; arready out
s_axil_r*          out   32       clk_cfg    rdata, rresp, rvalid; rready in
irq                out   1        clk_cfg    level, high while an enabled event is set
s_raw_tdata        in    128      clk_fab    pass-through entry
s_raw_tlast        in    1        clk_fab
s_raw_tvalid       in    1        clk_fab
s_raw_tready       out   1        clk_fab
m_raw_tdata        out   128      clk_fab    pass-through exit
m_raw_tlast        out   1        clk_fab
m_raw_tvalid       out   1        clk_fab
m_raw_tready       in    1        clk_fab
test_mode          in    1                   0 in use; 1 bypasses the reset synchronizers
scan_en            in    1                   0 in use; 1 shifts the scan chains
scan_in            in    8                   chain inputs
scan_out           out   8                   chain outputs
================== ===== ======== ========== ================================================

The pass-through is two register slices in series. Each slice holds up to
two beats (an output and a skid register), so the path holds up to four
while ``m_raw_tready`` is low. It carries one beat a cycle with two cycles of
latency and keeps order and ``tlast``.

Registers
---------

The byte address is 8 bits, and registers are 32-bit words at multiples of
4. ``wstrb`` is honoured byte by byte for read-write registers, and ignored
for write-one-to-clear and command bits. A read or write of an address not
listed returns OKAY, reads zero and changes nothing.

======= ============== ===== ============ ===============================================================
offset  name           type  reset        fields
======= ============== ===== ============ ===============================================================
0x00    CTRL           RW    0x00000000   0 enable (staged), 1 commit (write 1, reads 0). A commit takes
                                          the enable bit written with it, or the staged one when byte 0
                                          is not strobed.
0x04    STATUS         RO    0x00000000   0 busy (engine holds a round), 1 held (ingest holds an accepted
                                          round), 2 staged (set by any write to a RW register from 0x00 to
                                          0x4C, IRQ_ENABLE included, whatever the value, and cleared by a
                                          commit)
0x08    EVENTS         W1C   0x00000000   0 done (a round's set was released, and its last records may
                                          still wait on m_res_*), 1 dropped (a round was dropped by the
                                          ingest)
0x0C    IRQ_ENABLE     RW    0x00000000   0 done, 1 dropped
0x10    DETECT_THR     RW    0x00001000   23:0
0x14    NOISE_THR      RW    0x00000400   23:0
0x18    EDGE_FRAC      RW    0x00000080   7:0, fraction of the peak in 1/256
0x1C    GUARD          RW    0x00000002   3:0, lags
0x20    SCALE          RW    0x00134000   15:0 RECIP, 20:16 AMP_SHIFT
0x24    SLOT_BASE      RW    0x00000000   31:0, ticks
0x28    SLOT_PITCH     RW    0x00002000   31:0, ticks (128 taps of 64 ticks)
0x30    TEMPLATE0      RW    0x00000000   15:0 TI[0], 31:16 TQ[0]
...     ...            ...   ...          ...
0x4C    TEMPLATE7      RW    0x00000000   15:0 TI[7], 31:16 TQ[7]
0x50    DROP_COUNT     RO    0x00000000   15:0, rounds dropped, stops at 65,535
0x54    ROUND_COUNT    RO    0x00000000   15:0, rounds finished, wraps
0x58    PERF_SLOT_MAX  RO    0x00000000   15:0, longest slot of the last finished round, in clk_core
                                          cycles, stops at 65,535
0x5C    PERF_ROUND     RO    0x00000000   19:0, cycles of the last finished round, stops at 1,048,575
0x60    ID             RO    0x52524501   block identifier and version
======= ============== ===== ============ ===============================================================

All RW registers from 0x00 to 0x4C are staging registers and read back as
staged. The committed set is not readable. EVENTS is set in ``clk_cfg`` from
the core's event pulses. DROP_COUNT, ROUND_COUNT, PERF_SLOT_MAX and PERF_ROUND
count in ``clk_core`` and are read through the timed ``clk_cfg``/``clk_core``
path, so ``rst_core_n`` clears them and ``rst_cfg_n`` does not. A read returns
the value from before the ``clk_core`` edge on which the read is sampled.

An address that is not a multiple of 4 is not listed. Bits outside the
listed fields read as zero and ignore writes. A write to a read-only register
returns OKAY and changes nothing.

Where requests meet
-------------------

================================================== ===========================================================
case                                               outcome
================================================== ===========================================================
write and read of one address accepted in one      The read returns the value before the write.
cycle
two writes outstanding                             The port takes one write at a time, in order. ``awready``
                                                   and ``wready`` rise together once both address and data
                                                   are valid and no response is waiting.
an event and a write-one-to-clear on one EVENTS    The event wins and the bit stays set.
bit in one cycle
a read of a core counter on the edge where it      The read returns the value from before the edge.
changes
a commit and a take on one ``clk_core`` edge        The take gets the set committed before that edge.
a commit with a staging write in the same cycle     Impossible, the port takes one write at a time.
the record FIFO full                               The engine waits before the pass that would make the next
                                                   record; records are never dropped or reordered.
the ingest and the engine at a set swap            The swap happens only when a round is accepted, the engine
                                                   is idle and the committed ``enable`` is set. Until then
                                                   the ingest holds its round and reads nothing more.
a round accepted while rst_cfg_n holds enable 0    The round waits in the fill set until enable is committed.
first access after a reset                         A port is not ready until the third rising edge of its
                                                   clock after the reset input rises, and the register write
                                                   channel (``awready``, ``wready``) not until the fifth, when
                                                   the synchronous copy of the register reset has released. A
                                                   write already captured when ``rst_cfg_n`` fell keeps
                                                   ``awready`` and ``wready`` high until the next ``clk_cfg``
                                                   edge, which follows the release when no edge falls inside
                                                   the pulse; they are low from that edge until the fifth. An
                                                   access presented in the first cycle after the reset waits,
                                                   and is then taken and answered once, as any other.
``rst_cfg_n`` asserted                             The register write channel starts no new write from the
                                                   assertion, for a pulse of any width, even one that no
                                                   ``clk_cfg`` edge falls inside. ``s_axil_bvalid`` falls at
                                                   once and stays low until a new write is accepted after the
                                                   release. A write whose ``awready`` and ``wready`` are
                                                   already high is performed on the next ``clk_cfg`` edge, and
                                                   a commit in it is made whole, but it gets no response, so
                                                   the master is to be reset with the block.
================================================== ===========================================================

Records
-------

``m_res_tdata`` carries one record per transfer. ``m_res_tvalid`` is low
while ``rst_core_n`` is asserted.

======= ============= =========================================================
bits    field         meaning
======= ============= =========================================================
31:0    time          first-path time in ticks of 15.65 ps
47:32   peak          peak magnitude, bits 23:8
51:48   round         round number, bits 3:0
55:52   slot          slot 0 to 15
57:56   responder     responder index 0 to 2
58      further       the slot's next pass found a responder
59      edge_clipped  the edge search ended without a crossing
63:60   reserved      zero
======= ============= =========================================================

Interrupt
---------

``irq`` is high while ``EVENTS & IRQ_ENABLE`` is non-zero. It is registered
in ``clk_cfg`` and low during ``rst_cfg_n``.
