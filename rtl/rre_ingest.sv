// The CIR ingest moves taps from clk_rx into clk_core and writes the fill set.
// Taps are counted from 0, and tap t is written to bank t[1:0] at address
// t[10:2]. A round is accepted only when tlast comes with tap 2,047; it then
// waits in the fill set, and the FIFO is not read, until the sequencer takes
// it. An early tlast, a tap 2,047 without tlast, or a reset of the FIFO in
// mid-round drops the round, which is counted and raises a two-cycle event.
// An accepted round waits three cycles before it is offered, so that a FIFO
// reset that met its last tap reaches the ingest first and drops it.
module rre_ingest (
  input  logic        clk_rx,
  input  logic        clk_core,
  input  logic        rst_rx_raw_n,
  input  logic        rst_core_raw_n,
  input  logic        rst_core_n,
  input  logic        rst_core_q_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] s_cir_tdata,
  input  logic        s_cir_tlast,
  input  logic        s_cir_tvalid,
  output logic        s_cir_tready,
  output logic        fill_wr_en,
  output logic [1:0]  fill_wr_bank,
  output logic [8:0]  fill_wr_addr,
  output logic [31:0] fill_wr_data,
  output logic        round_ready,
  input  logic        take,
  output logic        ev_drop,
  output logic        st_held,
  output logic [15:0] drop_count
);

  logic [32:0] tap_word;
  logic        tap_valid;
  logic        tap_ready;
  logic        fifo_reset;
  logic [10:0] tap_index;
  logic        discarding;
  logic        tap_last;
  logic        final_tap;
  logic        consume;
  logic        keep;
  logic        accept;
  logic        framing_drop;
  logic        reset_drop;
  logic        drop;
  logic        drop_event;
  logic        drop_stretch;
  logic        round_ready_next;
  logic [2:0]  accept_wait;
  logic        fill_clk;

  rre_cir_fifo u_fifo (
    .clk_rx         (clk_rx),
    .clk_core       (clk_core),
    .rst_rx_raw_n   (rst_rx_raw_n),
    .rst_core_raw_n (rst_core_raw_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .wr_data        ({s_cir_tlast, s_cir_tdata}),
    .wr_valid       (s_cir_tvalid),
    .wr_ready       (s_cir_tready),
    .rd_data        (tap_word),
    .rd_valid       (tap_valid),
    .rd_ready       (tap_ready),
    .rd_side_reset  (fifo_reset)
  );

  // framing
  assign tap_ready        = ~round_ready & ~(|accept_wait) & ~fifo_reset;
  assign consume          = tap_valid & tap_ready;
  assign tap_last         = tap_word[32];
  assign final_tap        = (tap_index == 11'd2047);
  assign keep             = consume & ~discarding;
  assign accept           = keep & tap_last & final_tap;
  assign framing_drop     = keep & (tap_last ^ final_tap);
  assign reset_drop       = fifo_reset & ((tap_index != 11'd0) | (|accept_wait));
  assign drop             = framing_drop | reset_drop;
  assign round_ready_next = (accept_wait[2] & ~fifo_reset) | (round_ready & ~take);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tap_index   <= '0;
      discarding  <= 1'b0;
      accept_wait <= '0;
      round_ready <= 1'b0;
      fill_wr_en  <= 1'b0;
      drop_event  <= 1'b0;
    end else begin
      if (fifo_reset) begin
        tap_index  <= '0;
        discarding <= 1'b0;
      end else if (consume) begin
        if (discarding) begin
          discarding <= ~tap_last;
        end else begin
          tap_index  <= tap_last ? 11'd0 : tap_index + 11'd1;
          discarding <= final_tap & ~tap_last;
        end
      end
      // The read side is cleared at once by rst_rx_n, which can race the last
      // tap's edge here. Its reset reaches fifo_reset at most three edges
      // later and cancels the wait.
      accept_wait <= {accept_wait[1:0] & {2{~fifo_reset}}, accept};
      round_ready <= round_ready_next;
      fill_wr_en  <= keep;
      drop_event  <= drop;
    end
  end

  // fill write
  rre_clock_gate u_fill_gate (
    .clk     (clk_core),
    .enable  (keep),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_wr_bank <= tap_index[1:0];
    fill_wr_addr <= tap_index[10:2];
    fill_wr_data <= tap_word[31:0];
  end

  // event, status and count for clk_cfg
  always_ff @(posedge clk_core) begin
    if (!rst_core_q_n) begin
      ev_drop      <= 1'b0;
      drop_stretch <= 1'b0;
      st_held      <= 1'b0;
      drop_count   <= '0;
    end else begin
      ev_drop      <= drop_event | drop_stretch;
      drop_stretch <= drop_event;
      st_held      <= round_ready_next;
      if (drop_event && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

endmodule
