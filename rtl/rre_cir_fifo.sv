// Asynchronous FIFO of 16 taps from clk_rx to clk_core.
// Each side keeps a binary and a Gray pointer and sees the other side's Gray
// pointer through a two-flop synchronizer. Either raw reset clears both sides
// at once, and each side is released in its own domain. The write side stays
// closed until it has seen the read side out of reset.
module rre_cir_fifo (
  input  logic        clk_rx,
  input  logic        clk_core,
  input  logic        rst_rx_raw_n,
  input  logic        rst_core_raw_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [32:0] wr_data,
  input  logic        wr_valid,
  output logic        wr_ready,
  output logic [32:0] rd_data,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic        rd_side_reset
);

  localparam int DEPTH = 16;

  logic [32:0] storage [DEPTH];

  logic       rst_either_n;
  logic       wr_rst_n;
  logic       rd_rst_n;
  logic [4:0] wr_binary;
  logic [4:0] wr_gray;
  logic [4:0] wr_binary_next;
  logic [4:0] wr_gray_next;
  logic [4:0] rd_gray_synced;
  logic       rd_open_synced;
  logic       wr_fire;
  logic       full_next;
  logic [4:0] rd_binary;
  logic [4:0] rd_gray;
  logic [4:0] rd_binary_next;
  logic [4:0] wr_gray_synced;
  logic       rd_open;
  logic       empty;
  logic       fetch;
  logic       output_clk;

  // side resets
  assign rst_either_n = rst_rx_raw_n & rst_core_raw_n;

  rre_reset_sync u_wr_reset (
    .clk       (clk_rx),
    .rst_in_n  (rst_either_n),
    .test_mode (test_mode),
    .rst_out_n (wr_rst_n)
  );

  rre_reset_sync u_rd_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_either_n),
    .test_mode (test_mode),
    .rst_out_n (rd_rst_n)
  );

  // write side
  rre_sync #(.WIDTH(5)) u_rd_pointer_sync (
    .clk   (clk_rx),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  rre_sync u_rd_open_sync (
    .clk   (clk_rx),
    .rst_n (wr_rst_n),
    .d     (rd_open),
    .q     (rd_open_synced)
  );

  assign wr_fire        = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + 5'(wr_fire);
  assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

  // The read pointer only moves forward, so comparing against the current
  // synchronized copy can only report full too early, never too late.
  assign full_next = (wr_gray_next == {~rd_gray_synced[4:3], rd_gray_synced[2:0]});

  always_ff @(posedge clk_rx or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      wr_ready  <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_gray_next;
      wr_ready  <= rd_open_synced & ~full_next;
    end
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [32:0] word;

    rre_clock_gate u_gate (
      .clk     (clk_rx),
      .enable  (wr_fire & (wr_binary[3:0] == 4'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign storage[entry] = word;
  end

  // read side
  rre_sync #(.WIDTH(5)) u_wr_pointer_sync (
    .clk   (clk_core),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  assign empty          = (rd_gray == wr_gray_synced);
  assign fetch          = ~empty & (~rd_valid | rd_ready);
  assign rd_binary_next = rd_binary + 5'(fetch);

  always_ff @(posedge clk_core or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      rd_valid  <= 1'b0;
      rd_open   <= 1'b0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
      rd_valid  <= fetch | (rd_valid & ~rd_ready);
      rd_open   <= 1'b1;
    end
  end

  // output register
  rre_clock_gate u_output_gate (
    .clk     (clk_core),
    .enable  (fetch),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= storage[rd_binary[3:0]];
  end

  // The read side is cleared asynchronously, so the ingest sees its reset
  // through a synchronizer rather than sampling rd_open directly.
  rre_sync u_rd_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (~rd_open),
    .q     (rd_side_reset)
  );

endmodule
