// Register file on AXI4-Lite in clk_cfg.
// Both write channels and the read channel are registered when they become
// valid, and the port answers one cycle later with awready and wready (or
// arready) for one cycle, so every port path starts or ends in a flop.
// Writes land in the staging registers, byte by byte behind clock gates, and
// a write of 1 to CTRL.commit copies the staging set into the committed set
// in the same cycle. The write side resets synchronously, so that a reset can
// never meet a commit half way.
module rre_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_q_n,
  input  logic            scan_en,
  input  logic [7:0]      s_axil_awaddr,
  input  logic            s_axil_awvalid,
  output logic            s_axil_awready,
  input  logic [31:0]     s_axil_wdata,
  input  logic [3:0]      s_axil_wstrb,
  input  logic            s_axil_wvalid,
  output logic            s_axil_wready,
  output logic [1:0]      s_axil_bresp,
  output logic            s_axil_bvalid,
  input  logic            s_axil_bready,
  input  logic [7:0]      s_axil_araddr,
  input  logic            s_axil_arvalid,
  output logic            s_axil_arready,
  output logic [31:0]     s_axil_rdata,
  output logic [1:0]      s_axil_rresp,
  output logic            s_axil_rvalid,
  input  logic            s_axil_rready,
  output logic            irq,
  output logic            cfg_enable,
  output logic [7:0][31:0] cfg_template,
  output logic [23:0]     cfg_detect_thr,
  output logic [23:0]     cfg_noise_thr,
  output logic [7:0]      cfg_edge_frac,
  output logic [3:0]      cfg_guard,
  output logic [15:0]     cfg_recip,
  output logic [4:0]      cfg_amp_shift,
  output logic [31:0]     cfg_slot_base,
  output logic [31:0]     cfg_slot_pitch,
  input  logic            ev_done,
  input  logic            ev_drop,
  input  logic            st_busy,
  input  logic            st_held,
  input  logic [15:0]     drop_count,
  input  logic [15:0]     round_count,
  input  logic [15:0]     perf_slot_max,
  input  logic [19:0]     perf_round
);

  // word addresses
  localparam int CTRL          = 'h00;
  localparam int STATUS        = 'h01;
  localparam int EVENTS        = 'h02;
  localparam int IRQ_ENABLE    = 'h03;
  localparam int DETECT_THR    = 'h04;
  localparam int NOISE_THR     = 'h05;
  localparam int EDGE_FRAC     = 'h06;
  localparam int GUARD         = 'h07;
  localparam int SCALE         = 'h08;
  localparam int SLOT_BASE     = 'h09;
  localparam int SLOT_PITCH    = 'h0A;
  localparam int TEMPLATE0     = 'h0C;
  localparam int DROP_COUNT    = 'h14;
  localparam int ROUND_COUNT   = 'h15;
  localparam int PERF_SLOT_MAX = 'h16;
  localparam int PERF_ROUND    = 'h17;
  localparam int ID            = 'h18;

  localparam logic [31:0] ID_VALUE = 32'h5252_4501;

  // stored bits from bit 0 up, and reset values
  localparam int STAGING_WORDS = 32;
  localparam int STAGING_BITS [STAGING_WORDS] = '{
    1, 0, 0, 2, 24, 24, 8, 4, 21, 32, 32, 0, 32, 32, 32, 32, 32, 32, 32, 32,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0
  };
  localparam logic [31:0] STAGING_RESET [STAGING_WORDS] = '{
    32'h0, 32'h0, 32'h0, 32'h0, 32'h1000, 32'h400, 32'h80, 32'h2, 32'h134000,
    32'h0, 32'h2000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
  };

  logic        write_start;
  logic        write_accept;
  logic        write_capture_clk;
  logic [6:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        read_start;
  logic        read_accept;
  logic        read_capture_clk;
  logic        read_data_clk;
  logic [6:0]  read_addr;
  logic [31:0] read_value;

  logic [31:0] staging [STAGING_WORDS];
  logic [3:0]  byte_load [STAGING_WORDS];
  logic [31:0] byte_value [STAGING_WORDS];
  logic        staging_write;
  logic        commit;
  logic        commit_clk;
  logic        staged;
  logic [1:0]  events;
  logic [1:0]  events_next;
  logic [1:0]  events_clear;
  logic [1:0]  irq_enable;

  // write channel
  assign write_start    = s_axil_awvalid & s_axil_wvalid & ~s_axil_bvalid & ~write_accept;
  assign s_axil_awready = write_accept;
  assign s_axil_wready  = write_accept;
  assign s_axil_bresp   = 2'b00;

  // The write channel and the staging registers reset from the synchronous
  // copy, so that rst_cfg_n never changes the commit or its data near a clock
  // edge and a commit is either whole or not made.
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      write_accept  <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_accept <= write_start;
      if (write_accept) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  rre_clock_gate u_write_capture_gate (
    .clk     (clk),
    .enable  (write_start),
    .scan_en (scan_en),
    .gclk    (write_capture_clk)
  );

  // The master holds address and data until the handshake, so the copy taken
  // here is still current when write_accept performs the write. An address
  // that is not a multiple of 4 sets the top bit and so matches no register.
  always_ff @(posedge write_capture_clk) begin
    write_addr <= {|s_axil_awaddr[1:0], s_axil_awaddr[7:2]};
    write_data <= s_axil_wdata;
    write_strb <= s_axil_wstrb;
  end

  // read channel
  assign read_start     = s_axil_arvalid & ~s_axil_rvalid & ~read_accept;
  assign s_axil_arready = read_accept;
  assign s_axil_rresp   = 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_accept   <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_accept <= read_start;
      if (read_accept) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  rre_clock_gate u_read_capture_gate (
    .clk     (clk),
    .enable  (read_start),
    .scan_en (scan_en),
    .gclk    (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    read_addr <= {|s_axil_araddr[1:0], s_axil_araddr[7:2]};
  end

  // Staging byte enables, with the template clamp. The gates open during
  // reset, which clears these flops on a clock edge.
  always_comb begin
    for (int word = 0; word < STAGING_WORDS; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        byte_load[word][lane] = (write_accept & (write_addr == 7'(word)) & write_strb[lane]) | ~rst_q_n;
      end
      byte_value[word] = write_data;
    end

    // A template part that would become -32,768 is stored as -32,767. The low
    // byte is then loaded even when only the high byte is strobed.
    for (int word = TEMPLATE0; word < TEMPLATE0 + 8; word++) begin
      for (int part = 0; part < 2; part++) begin
        logic [7:0] merged_high;
        logic [7:0] merged_low;

        merged_high = write_strb[2 * part + 1] ? write_data[16 * part + 8 +: 8] : staging[word][16 * part + 8 +: 8];
        merged_low  = write_strb[2 * part] ? write_data[16 * part +: 8] : staging[word][16 * part +: 8];
        if ({merged_high, merged_low} == 16'h8000) begin
          byte_load[word][2 * part]          = byte_load[word][2 * part] | byte_load[word][2 * part + 1];
          byte_value[word][16 * part +: 8]   = 8'h01;
        end
      end
    end
  end

  // staging registers, one clock gate per byte lane
  for (genvar word = 0; word < STAGING_WORDS; word++) begin : g_word
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      localparam int BITS = (STAGING_BITS[word] >= 8 * lane + 8) ? 8
                          : (STAGING_BITS[word] > 8 * lane) ? STAGING_BITS[word] - 8 * lane
                          : 0;

      if (BITS > 0) begin : g_byte
        logic            byte_clk;
        logic [BITS-1:0] value;

        rre_clock_gate u_gate (
          .clk     (clk),
          .enable  (byte_load[word][lane]),
          .scan_en (scan_en),
          .gclk    (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          if (!rst_q_n) begin
            value <= STAGING_RESET[word][8 * lane +: BITS];
          end else begin
            value <= byte_value[word][8 * lane +: BITS];
          end
        end

        assign staging[word][8 * lane +: BITS] = value;
      end

      if (BITS < 8) begin : g_unused
        assign staging[word][8 * lane + BITS +: 8 - BITS] = '0;
      end
    end
  end

  // commit and status
  assign commit        = write_accept & (write_addr == 7'(CTRL)) & write_data[1];
  assign staging_write = write_accept & (write_addr[6:5] == 2'b00) & (STAGING_BITS[write_addr[4:0]] != 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (commit) begin
      staged <= 1'b0;
    end else if (staging_write) begin
      staged <= 1'b1;
    end
  end

  // A commit that also writes CTRL.enable commits the value being written.
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      cfg_enable <= 1'b0;
    end else if (commit) begin
      cfg_enable <= write_strb[0] ? write_data[0] : staging[CTRL][0];
    end
  end

  // committed set
  rre_clock_gate u_commit_gate (
    .clk     (clk),
    .enable  (commit),
    .scan_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    cfg_detect_thr <= staging[DETECT_THR][23:0];
    cfg_noise_thr  <= staging[NOISE_THR][23:0];
    cfg_edge_frac  <= staging[EDGE_FRAC][7:0];
    cfg_guard      <= staging[GUARD][3:0];
    cfg_recip      <= staging[SCALE][15:0];
    cfg_amp_shift  <= staging[SCALE][20:16];
    cfg_slot_base  <= staging[SLOT_BASE];
    cfg_slot_pitch <= staging[SLOT_PITCH];
    for (int tap = 0; tap < 8; tap++) begin
      cfg_template[tap] <= staging[TEMPLATE0 + tap];
    end
  end

  // events and interrupt
  assign events_clear = (write_accept & (write_addr == 7'(EVENTS))) ? write_data[1:0] : 2'b00;
  assign events_next  = (events & ~events_clear) | {ev_drop, ev_done};
  assign irq_enable   = staging[IRQ_ENABLE][1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= 2'b00;
      irq    <= 1'b0;
    end else begin
      events <= events_next;
      irq    <= |(events & irq_enable);
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (read_addr[6:5] == 2'b00) begin
      read_value = staging[read_addr[4:0]];
    end
    case (int'(read_addr))
      STATUS:        read_value = {29'd0, staged, st_held, st_busy};
      EVENTS:        read_value = {30'd0, events};
      DROP_COUNT:    read_value = {16'd0, drop_count};
      ROUND_COUNT:   read_value = {16'd0, round_count};
      PERF_SLOT_MAX: read_value = {16'd0, perf_slot_max};
      PERF_ROUND:    read_value = {12'd0, perf_round};
      ID:            read_value = ID_VALUE;
      default:       ;
    endcase
  end

  rre_clock_gate u_read_data_gate (
    .clk     (clk),
    .enable  (read_accept),
    .scan_en (scan_en),
    .gclk    (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    s_axil_rdata <= read_value;
  end

endmodule
