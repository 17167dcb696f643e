// Self-checking top-level testbench of beas_rre
`timescale 1ns/1ps
/* verilator lint_off INITIALDLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module tb_beas_rre;

  // case file limits
  localparam int CFG_MAX = 256;
  localparam int STREAM_MAX = 32768;
  localparam int EXPECT_MAX = 2048;
  localparam int META_WORDS = 8;

  // register offsets
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_EVENTS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] ADDR_DETECT_THR = 8'h10;
  localparam logic [7:0] ADDR_NOISE_THR = 8'h14;
  localparam logic [7:0] ADDR_EDGE_FRAC = 8'h18;
  localparam logic [7:0] ADDR_GUARD = 8'h1C;
  localparam logic [7:0] ADDR_SCALE = 8'h20;
  localparam logic [7:0] ADDR_SLOT_BASE = 8'h24;
  localparam logic [7:0] ADDR_SLOT_PITCH = 8'h28;
  localparam logic [7:0] ADDR_TEMPLATE0 = 8'h30;
  localparam logic [7:0] ADDR_TEMPLATE7 = 8'h4C;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h50;
  localparam logic [7:0] ADDR_ROUND_COUNT = 8'h54;
  localparam logic [7:0] ADDR_PERF_SLOT_MAX = 8'h58;
  localparam logic [7:0] ADDR_PERF_ROUND = 8'h5C;
  localparam logic [7:0] ADDR_ID = 8'h60;
  localparam logic [31:0] BLOCK_ID = 32'h52524501;

  // STATUS and EVENTS bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_HELD = 1;
  localparam int STATUS_STAGED = 2;
  localparam int EVENT_DONE = 0;
  localparam int EVENT_DROPPED = 1;

  // reset domains, numbered as in the case files
  localparam int DOMAIN_NONE = 0;
  localparam int DOMAIN_RX = 1;
  localparam int DOMAIN_CORE = 2;
  localparam int DOMAIN_CFG = 3;
  localparam int DOMAIN_FAB = 4;

  // m_res_tready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;

  // Stretches of back-pressure. A sparse one lets a record go now and then, at a rate drawn for
  // the stretch, so the record FIFO stays near its last free entry while passes are decided.
  localparam int STRETCH_HIGH = 0;
  localparam int STRETCH_LOW = 1;
  localparam int STRETCH_SPARSE = 2;

  // The backpressure run holds m_res_tready low until this many cycles after the first record.
  // The engine reaches slot 3 of the case's first round about 3,000 cycles after that record,
  // and a pass started there without room in the FIFO would overwrite a record within the hold.
  localparam int FILL_HOLD_CYCLES = 8000;

  // budgets with four lanes
  localparam int SLOT_BUDGET = 1100;
  localparam int ROUND_BUDGET = 17600;

  // A pass takes at least 26 groups of eight cycles, its length with five lanes, the most that
  // LANES allows. Every slot of the workload runs four passes.
  localparam int PASS_LEAST = 26 * 8;
  localparam int WORKLOAD_SLOT_LEAST = 4 * PASS_LEAST;
  localparam int TAPS_PER_ROUND = 2048;
  localparam int RESET_CYCLES = 5;
  localparam real DRIVE_DELAY_NS = 1.0;

  // clocks and resets
  real  core_period_ns = 13.333;
  real  rx_period_ns = 16.026;
  real  fab_period_ns = 20.0;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_fab_n = 1'b0;

  // CIR input
  logic [31:0]  s_cir_tdata = '0;
  logic         s_cir_tlast = 1'b0;
  logic         s_cir_tvalid = 1'b0;
  logic         s_cir_tready;

  // results
  logic [63:0]  m_res_tdata;
  logic         m_res_tvalid;
  logic         m_res_tready = 1'b1;

  // registers
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         irq;

  // pass-through
  logic [127:0] s_raw_tdata = '0;
  logic         s_raw_tlast = 1'b0;
  logic         s_raw_tvalid = 1'b0;
  logic         s_raw_tready;
  logic [127:0] m_raw_tdata;
  logic         m_raw_tlast;
  logic         m_raw_tvalid;
  logic         m_raw_tready = 1'b0;

  // test
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  beas_rre dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_rx         (clk_rx),
    .clk_fab        (clk_fab),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_rx_n       (rst_rx_n),
    .rst_fab_n      (rst_fab_n),
    .s_cir_tdata    (s_cir_tdata),
    .s_cir_tlast    (s_cir_tlast),
    .s_cir_tvalid   (s_cir_tvalid),
    .s_cir_tready   (s_cir_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .s_raw_tdata    (s_raw_tdata),
    .s_raw_tlast    (s_raw_tlast),
    .s_raw_tvalid   (s_raw_tvalid),
    .s_raw_tready   (s_raw_tready),
    .m_raw_tdata    (m_raw_tdata),
    .m_raw_tlast    (m_raw_tlast),
    .m_raw_tvalid   (m_raw_tvalid),
    .m_raw_tready   (m_raw_tready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  bit          checks_on = 1'b0;

  // case contents
  logic [31:0] meta [0:META_WORDS-1];
  logic [39:0] cfg_words [0:CFG_MAX-1];
  logic [35:0] stream_words [0:STREAM_MAX-1];
  logic [63:0] expect_records [0:EXPECT_MAX-1];
  int          cfg_count = 0;
  int          stream_count = 0;
  int          expect_count = 0;
  int          reset_domain = DOMAIN_NONE;
  int          reset_index = 0;
  int          resume_index = 0;
  int          dropped_rounds = 0;
  int          finished_rounds = 0;
  bit          sender_done = 1'b0;
  bit          case_reset_done = 1'b0;
  bit          first_access_done = 1'b0;

  // failure
  task automatic fail(input string message);
    $display("BENCH FAIL %s (at %0t)", message, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // clk_cfg toggles in the same step as each clk_core rise, so both clocks share their edges
  task automatic run_core_clocks();
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  endtask

  task automatic run_rx_clock(input real offset_ns);
    #(offset_ns);
    forever begin
      clk_rx = 1'b1;
      #(rx_period_ns / 2.0);
      clk_rx = 1'b0;
      #(rx_period_ns / 2.0);
    end
  endtask

  task automatic run_fab_clock(input real offset_ns);
    #(offset_ns);
    forever begin
      clk_fab = 1'b1;
      #(fab_period_ns / 2.0);
      clk_fab = 1'b0;
      #(fab_period_ns / 2.0);
    end
  endtask

  // Inputs change a little after the rising edge. A timed process that assigns right at the edge
  // can reach the design's flops on that same edge in Verilator.
  task automatic after_core_edge();
    @(posedge clk_core);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic after_cfg_edge();
    @(posedge clk_cfg);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic after_rx_edge();
    @(posedge clk_rx);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic after_fab_edge();
    @(posedge clk_fab);
    #(DRIVE_DELAY_NS);
  endtask

  // the quarter point of a clk_cfg cycle, between its rising edge and the next clk_core rise
  task automatic cfg_quarter();
    do @(negedge clk_core); while (clk_cfg !== 1'b1);
  endtask

  // the three-quarter point, where the register port is sampled
  task automatic cfg_sample();
    do @(negedge clk_core); while (clk_cfg !== 1'b0);
  endtask

  // resets
  realtime rx_reset_time = 0;
  realtime core_reset_time = 0;
  realtime cfg_reset_time = 0;
  realtime fab_reset_time = 0;
  realtime core_release_time = 0;
  realtime cfg_release_time = 0;
  int      rx_edges_after_rx_reset = 0;
  int      rx_edges_after_core_reset = 0;
  int      cfg_edges_after_reset = 0;
  int      cfg_edges_in_reset = 0;
  int      fab_edges_after_reset = 0;
  int      fab_edge = 0;

  // Rising edges since each reset input last rose. A port may become ready on the third edge at
  // the earliest, so nothing transfers before the fourth. rst_core_n also holds the write side
  // of the CIR FIFO in reset.
  always @(posedge clk_rx) begin
    rx_edges_after_rx_reset = rst_rx_n ? rx_edges_after_rx_reset + (rx_edges_after_rx_reset < 1000 ? 1 : 0) : 0;
    rx_edges_after_core_reset = rst_core_n ? rx_edges_after_core_reset + (rx_edges_after_core_reset < 1000 ? 1 : 0) : 0;
  end

  always @(posedge clk_cfg) begin
    cfg_edges_after_reset = rst_cfg_n ? cfg_edges_after_reset + (cfg_edges_after_reset < 1000 ? 1 : 0) : 0;
    cfg_edges_in_reset = rst_cfg_n ? 0 : cfg_edges_in_reset + (cfg_edges_in_reset < 1000 ? 1 : 0);
  end

  // clk_core edges, and the edge after which irq was first seen high since the bench last armed it
  int      core_edge = 0;
  realtime core_edge_time = 0;
  int      irq_rise_edge = -1;
  bit      irq_watch = 1'b0;

  // The clk_rx edge that wrote a round's last tap into the CIR FIFO, and the first clk_core edge
  // after it. An edge of both clocks at the same time counts as before the write.
  bit      last_tap_watch = 1'b0;
  bit      last_tap_presented = 1'b0;
  realtime last_tap_time = 0;
  int      last_tap_edge = -1;

  always @(negedge clk_rx) begin
    last_tap_presented = last_tap_watch && rst_rx_n && rst_core_n
                         && s_cir_tvalid === 1'b1 && s_cir_tready === 1'b1 && s_cir_tlast === 1'b1;
  end

  always @(posedge clk_rx) begin
    if (last_tap_presented) begin
      last_tap_time = $realtime;
      last_tap_presented = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    core_edge++;
    core_edge_time = $realtime;
    if (last_tap_watch && last_tap_edge < 0 && last_tap_time > 0 && $realtime > last_tap_time) begin
      last_tap_edge = core_edge;
    end
  end

  always @(negedge clk_core) begin
    if (irq_watch && irq_rise_edge < 0 && irq === 1'b1) begin
      irq_rise_edge = core_edge;
    end
  end

  always @(posedge clk_fab) begin
    fab_edge++;
    fab_edges_after_reset = rst_fab_n ? fab_edges_after_reset + (fab_edges_after_reset < 1000 ? 1 : 0) : 0;
  end

  // bench copy of the staging registers
  logic [31:0] staged [0:63];
  logic [1:0]  irq_enable_shadow = 2'b00;
  realtime     irq_enable_time = 0;
  bit          raw_reset_request = 1'b0;

  task automatic reset_register_shadow();
    for (int index = 0; index < 64; index++) begin
      staged[index] = reset_value({index[5:0], 2'b00});
    end
    irq_enable_shadow = 2'b00;
    irq_enable_time = $realtime;
  endtask

  // Resets are asserted just after a rising edge and released at a falling edge, so the
  // edges counted after a release are never ambiguous.
  task automatic pulse_rx_reset();
    after_rx_edge();
    rst_rx_n = 1'b0;
    rx_reset_time = $realtime;
    repeat (RESET_CYCLES) @(posedge clk_rx);
    @(negedge clk_rx);
    rst_rx_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    after_core_edge();
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    core_reset_taken();
    repeat (RESET_CYCLES) @(posedge clk_core);
    cfg_quarter();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic pulse_cfg_reset();
    after_cfg_edge();
    rst_cfg_n = 1'b0;
    cfg_reset_time = $realtime;
    reset_register_shadow();
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    cfg_quarter();
    rst_cfg_n = 1'b1;
    cfg_release_time = $realtime;
  endtask

  task automatic pulse_fab_reset();
    raw_reset_request = 1'b1;
    wait (!raw_reset_request);
  endtask

  // reset rules at the ports
  int cir_stall_samples = 0;

  always @(negedge clk_rx) begin
    if (checks_on) begin
      if ($isunknown(s_cir_tready)) begin
        fail("s_cir_tready is unknown");
      end
      if (s_cir_tready === 1'b1
          && ((!rst_rx_n && $realtime > rx_reset_time) || (!rst_core_n && $realtime > core_reset_time)
              || rx_edges_after_rx_reset < 3 || rx_edges_after_core_reset < 3)) begin
        fail("s_cir_tready is high while the CIR FIFO is in reset or too soon after its release");
      end
      if (s_cir_tvalid && s_cir_tready === 1'b0 && rst_rx_n && rst_core_n) begin
        cir_stall_samples++;
      end
    end
  end

  always @(negedge clk_core) begin
    if (checks_on && !rst_core_n && $realtime > core_reset_time && m_res_tvalid !== 1'b0) begin
      fail("m_res_tvalid is not low during rst_core_n");
    end
  end

  always @(negedge clk_fab) begin
    if (checks_on) begin
      if ($isunknown({s_raw_tready, m_raw_tvalid})) begin
        fail("s_raw_tready or m_raw_tvalid is unknown");
      end
      if ((s_raw_tready === 1'b1 || m_raw_tvalid === 1'b1)
          && ((!rst_fab_n && $realtime > fab_reset_time) || fab_edges_after_reset < 3)) begin
        fail("the pass-through is ready or valid while in reset or before the third clk_fab edge after its release");
      end
    end
  end

  // stream protocol on the design's outputs
  tb_stream_check #(.NAME("m_res"), .WIDTH(64)) u_res_check (
    .clk           (clk_core),
    .sample_enable (1'b1),
    .active        (checks_on && rst_core_n),
    .valid         (m_res_tvalid),
    .ready         (m_res_tready),
    .data          (m_res_tdata)
  );

  tb_stream_check #(.NAME("m_raw"), .WIDTH(129)) u_raw_check (
    .clk           (clk_fab),
    .sample_enable (1'b1),
    .active        (checks_on && rst_fab_n),
    .valid         (m_raw_tvalid),
    .ready         (m_raw_tready),
    .data          ({m_raw_tlast, m_raw_tdata})
  );

  tb_stream_check #(.NAME("s_axil_b"), .WIDTH(2)) u_write_response_check (
    .clk           (clk_core),
    .sample_enable (!clk_cfg),
    .active        (checks_on && rst_cfg_n),
    .valid         (s_axil_bvalid),
    .ready         (s_axil_bready),
    .data          (s_axil_bresp)
  );

  tb_stream_check #(.NAME("s_axil_r"), .WIDTH(34)) u_read_response_check (
    .clk           (clk_core),
    .sample_enable (!clk_cfg),
    .active        (checks_on && rst_cfg_n),
    .valid         (s_axil_rvalid),
    .ready         (s_axil_rready),
    .data          ({s_axil_rresp, s_axil_rdata})
  );

  // register map
  function automatic bit is_template(input logic [7:0] address);
    return address >= ADDR_TEMPLATE0 && address <= ADDR_TEMPLATE7 && address[1:0] == 2'b00;
  endfunction

  // writable bits of each read-write register, zero elsewhere
  function automatic logic [31:0] writable_bits(input logic [7:0] address);
    if (is_template(address)) begin
      return 32'hFFFF_FFFF;
    end
    case (address)
      ADDR_CTRL:       return 32'h0000_0001;
      ADDR_IRQ_ENABLE: return 32'h0000_0003;
      ADDR_DETECT_THR: return 32'h00FF_FFFF;
      ADDR_NOISE_THR:  return 32'h00FF_FFFF;
      ADDR_EDGE_FRAC:  return 32'h0000_00FF;
      ADDR_GUARD:      return 32'h0000_000F;
      ADDR_SCALE:      return 32'h001F_FFFF;
      ADDR_SLOT_BASE:  return 32'hFFFF_FFFF;
      ADDR_SLOT_PITCH: return 32'hFFFF_FFFF;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      ADDR_DETECT_THR: return 32'h0000_1000;
      ADDR_NOISE_THR:  return 32'h0000_0400;
      ADDR_EDGE_FRAC:  return 32'h0000_0080;
      ADDR_GUARD:      return 32'h0000_0002;
      ADDR_SCALE:      return 32'h0013_4000;
      ADDR_SLOT_PITCH: return 32'h0000_2000;
      ADDR_ID:         return BLOCK_ID;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  // what a read-write register holds after a write
  function automatic logic [31:0] written_value(input logic [7:0] address, input logic [31:0] old,
                                                input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      value[lane*8 +: 8] = strobe[lane] ? data[lane*8 +: 8] : old[lane*8 +: 8];
    end
    value = value & writable_bits(address);
    if (is_template(address)) begin
      if (value[15:0] == 16'h8000) value[15:0] = 16'h8001;
      if (value[31:16] == 16'h8000) value[31:16] = 16'h8001;
    end
    return value;
  endfunction

  task automatic note_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (writable_bits(address) != 0) begin
      staged[address[7:2]] = written_value(address, staged[address[7:2]], data, strobe);
    end
    if (address == ADDR_IRQ_ENABLE && staged[address[7:2]][1:0] != irq_enable_shadow) begin
      irq_enable_shadow = staged[address[7:2]][1:0];
      irq_enable_time = $realtime;
    end
  endtask

  // AXI4-Lite master

  bit      axil_stalls = 1'b0;
  bit      hold_write_response = 1'b0;
  realtime write_accept_time = 0;
  realtime read_accept_time = 0;
  int      request_edge = 0;
  int      write_accept_edge = 0;

  always @(posedge clk_cfg) begin
    s_axil_bready <= !hold_write_response && (!axil_stalls || $urandom_range(0, 3) != 0);
    s_axil_rready <= !axil_stalls || $urandom_range(0, 3) != 0;
  end

  // One write, one read, or both presented in the same cycle. With now set the requests go out
  // at once (the caller stands at a quarter point), else after the next clk_cfg rise.
  task automatic axil_access(input bit now, input bit write, input logic [7:0] write_address,
                             input logic [31:0] write_data, input logic [3:0] write_strobe,
                             input bit read, input logic [7:0] read_address, output logic [31:0] read_data);
    bit address_open;
    bit data_open;
    bit response_open;
    bit request_open;
    bit result_open;
    int cycles;
    address_open = write;
    data_open = write;
    response_open = write;
    request_open = read;
    result_open = read;
    read_data = '0;
    cycles = 0;
    if (!now) begin
      after_cfg_edge();
    end
    request_edge = core_edge;
    s_axil_awaddr <= write_address;
    s_axil_awvalid <= write;
    s_axil_wdata <= write_data;
    s_axil_wstrb <= write_strobe;
    s_axil_wvalid <= write;
    s_axil_araddr <= read_address;
    s_axil_arvalid <= read;
    while (address_open || data_open || response_open || request_open || result_open) begin
      bit address_taken;
      bit data_taken;
      bit response_taken;
      bit request_taken;
      bit result_taken;
      cfg_sample();
      address_taken = address_open && s_axil_awready === 1'b1;
      data_taken = data_open && s_axil_wready === 1'b1;
      request_taken = request_open && s_axil_arready === 1'b1;
      response_taken = response_open && !address_open && !data_open && s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1;
      result_taken = result_open && !request_open && s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1;
      if (response_taken && s_axil_bresp !== 2'b00) begin
        fail($sformatf("the write to 0x%02h was answered %b, not OKAY", write_address, s_axil_bresp));
      end
      if (result_taken && s_axil_rresp !== 2'b00) begin
        fail($sformatf("the read of 0x%02h was answered %b, not OKAY", read_address, s_axil_rresp));
      end
      if (result_taken) begin
        read_data = s_axil_rdata;
      end
      after_cfg_edge();
      if (address_taken) begin
        s_axil_awvalid <= 1'b0;
        address_open = 1'b0;
        write_accept_time = $realtime;
        write_accept_edge = core_edge;
      end
      if (data_taken) begin
        s_axil_wvalid <= 1'b0;
        data_open = 1'b0;
      end
      if (request_taken) begin
        s_axil_arvalid <= 1'b0;
        request_open = 1'b0;
        read_accept_time = $realtime;
      end
      if (response_taken) begin
        response_open = 1'b0;
      end
      if (result_taken) begin
        result_open = 1'b0;
      end
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("an AXI4-Lite access (write 0x%02h %0d, read 0x%02h %0d) got no answer in 2000 cycles",
                       write_address, write, read_address, read));
      end
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] unused;
    axil_access(1'b0, 1'b1, address, data, strobe, 1'b0, 8'h00, unused);
    note_write(address, data, strobe);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    axil_access(1'b0, 1'b0, 8'h00, 32'h0, 4'h0, 1'b1, address, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  // register port monitor
  int writes_waiting = 0;
  int reads_waiting = 0;
  bit irq_must_stay_low = 1'b0;
  int irq_high_samples = 0;

  always @(negedge clk_core) begin
    if (!clk_cfg) begin
      if (!rst_cfg_n) begin
        writes_waiting = 0;
        reads_waiting = 0;
      end
      if (checks_on) begin
        check_register_port();
      end
    end
  end

  task automatic check_register_port();
    bit in_reset;
    bit write_side_reset;
    in_reset = !rst_cfg_n && $realtime > cfg_reset_time;
    // The write channel clears on the second or third clk_cfg edge after rst_cfg_n falls, so a
    // write that the port had already registered may show its handshake and response until then.
    write_side_reset = in_reset && cfg_edges_in_reset >= 3;
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq})) begin
      fail("a handshake output of the register port or irq is unknown");
    end
    if ((in_reset || cfg_edges_after_reset < 3) && s_axil_arready) begin
      fail("the read channel is ready during rst_cfg_n or before the third clk_cfg edge after its release");
    end
    if ((write_side_reset || (rst_cfg_n && cfg_edges_after_reset < 3)) && (s_axil_awready || s_axil_wready)) begin
      fail("the write channel is ready from the third clk_cfg edge of rst_cfg_n or before the third edge after its release");
    end
    if ((in_reset && (s_axil_rvalid || irq)) || (write_side_reset && s_axil_bvalid)) begin
      fail("a register response or irq is high during rst_cfg_n");
    end
    if (irq === 1'b1) begin
      irq_high_samples++;
      if (irq_must_stay_low) begin
        fail("irq rose from a reset alone");
      end
      if (irq_enable_shadow == 2'b00 && $realtime - irq_enable_time > 6.0 * core_period_ns) begin
        fail("irq is high with IRQ_ENABLE clear");
      end
    end
    if (rst_cfg_n) begin
      if (s_axil_awready !== s_axil_wready) begin
        fail("awready and wready differ");
      end
      if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid)) begin
        fail("awready rose before both address and data were valid");
      end
      if (s_axil_awready && s_axil_bvalid && !s_axil_bready) begin
        fail("a write was taken while the previous response was waiting");
      end
      if (s_axil_bvalid && writes_waiting == 0) begin
        fail("bvalid with no write outstanding");
      end
      if (s_axil_rvalid && reads_waiting == 0) begin
        fail("rvalid with no read outstanding");
      end
      if (s_axil_bvalid && s_axil_bready) writes_waiting--;
      if (s_axil_rvalid && s_axil_rready) reads_waiting--;
      if (s_axil_awvalid && s_axil_awready) writes_waiting++;
      if (s_axil_arvalid && s_axil_arready) reads_waiting++;
    end
  endtask

  // records
  int          record_index = 0;
  int          records_checked = 0;
  int          ready_mode = READY_ALWAYS;
  int          backpressure_until = 0;
  int          fill_hold_cycles = 0;
  int          stretch_left = 0;
  int          stretch_kind = 0;
  int          sparse_period = 200;
  int          result_stall_samples = 0;
  realtime     last_record_time = 0;
  logic [63:0] alternate_records [0:EXPECT_MAX-1];
  bit          either_set = 1'b0;
  int          chosen_set = -1;

  always @(posedge clk_core) begin
    case (ready_mode)
      READY_ALWAYS: m_res_tready <= 1'b1;
      READY_RANDOM: m_res_tready <= $urandom_range(0, 7) != 0;
      default: begin
        // The first records stay in the FIFO until the hold has run out after the first of them.
        if (fill_hold_cycles > 0) begin
          m_res_tready <= 1'b0;
          if (m_res_tvalid === 1'b1) fill_hold_cycles--;
        end else if (record_index >= backpressure_until) begin
          m_res_tready <= 1'b1;
        end else begin
          if (stretch_left == 0) begin
            stretch_kind = stretch_kind != STRETCH_HIGH ? STRETCH_HIGH : $urandom_range(STRETCH_LOW, STRETCH_SPARSE);
            case (stretch_kind)
              STRETCH_HIGH: stretch_left = $urandom_range(20, 300);
              STRETCH_LOW: stretch_left = $urandom_range(1500, 4000);
              default: begin
                stretch_left = $urandom_range(2000, 5000);
                sparse_period = $urandom_range(4, 400);
              end
            endcase
          end
          stretch_left--;
          case (stretch_kind)
            STRETCH_HIGH: m_res_tready <= 1'b1;
            STRETCH_LOW: m_res_tready <= 1'b0;
            default: m_res_tready <= $urandom_range(1, sparse_period) == 1;
          endcase
        end
      end
    endcase
  end

  always @(negedge clk_core) begin
    if (checks_on && rst_core_n) begin
      if (m_res_tvalid === 1'b1 && m_res_tready === 1'b1) begin
        take_record(m_res_tdata);
      end
      if (m_res_tvalid === 1'b1 && m_res_tready === 1'b0) begin
        result_stall_samples++;
      end
    end
  end

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("time %0d peak %0d round %0d slot %0d responder %0d further %0d edge_clipped %0d reserved %0d",
                     record[31:0], record[47:32], record[51:48], record[55:52], record[57:56],
                     record[58], record[59], record[63:60]);
  endfunction

  task automatic show_field(input string name, input logic [31:0] expected, input logic [31:0] got);
    $display("  %s expected %0d got %0d%s", name, expected, got, expected === got ? "" : "   <- differs");
  endtask

  task automatic take_record(input logic [63:0] record);
    logic [63:0] expected;
    if (record_index >= expect_count) begin
      $display("Record %0d is beyond the %0d expected: %s", record_index, expect_count, record_text(record));
      fail($sformatf("record %0d arrived, but only %0d were expected", record_index, expect_count));
    end
    // with two candidate lists the first record picks one, and the rest must follow it
    if (either_set && record_index == 0) begin
      if (record === expect_records[0]) begin
        chosen_set = 0;
      end else if (record === alternate_records[0]) begin
        chosen_set = 1;
        for (int index = 0; index < expect_count; index++) begin
          expect_records[index] = alternate_records[index];
        end
      end else begin
        $display("Record 0 is neither configuration's: %s", record_text(record));
        $display("  first configuration:  %s", record_text(expect_records[0]));
        $display("  second configuration: %s", record_text(alternate_records[0]));
        fail("the first record of the round matches neither configuration");
      end
    end
    expected = expect_records[record_index];
    if (record !== expected) begin
      $display("Record %0d mismatch at %0t (got %h, expected %h):", record_index, $realtime, record, expected);
      show_field("time        ", expected[31:0], record[31:0]);
      show_field("peak        ", {16'h0, expected[47:32]}, {16'h0, record[47:32]});
      show_field("round       ", {28'h0, expected[51:48]}, {28'h0, record[51:48]});
      show_field("slot        ", {28'h0, expected[55:52]}, {28'h0, record[55:52]});
      show_field("responder   ", {30'h0, expected[57:56]}, {30'h0, record[57:56]});
      show_field("further     ", {31'h0, expected[58]}, {31'h0, record[58]});
      show_field("edge_clipped", {31'h0, expected[59]}, {31'h0, record[59]});
      show_field("reserved    ", {28'h0, expected[63:60]}, {28'h0, record[63:60]});
      fail($sformatf("record %0d mismatch: got %s; expected %s", record_index, record_text(record), record_text(expected)));
    end
    record_index++;
    records_checked++;
    last_record_time = $realtime;
  endtask

  // Records of the interrupted round may stop anywhere before the resume index, and none of
  // them can follow the reset, because the record FIFO empties.
  task automatic core_reset_taken();
    if (reset_domain == DOMAIN_CORE && checks_on && !case_reset_done) begin
      if (record_index > resume_index) begin
        fail($sformatf("%0d records came before rst_core_n, but only %0d may", record_index, resume_index));
      end
      record_index = resume_index;
    end
  endtask

  // CIR input

  int      cir_gap_percent = 0;
  int      sent_words = 0;
  realtime last_word_time = 0;

  task automatic present_word(input int index);
    s_cir_tvalid <= 1'b1;
    s_cir_tlast <= stream_words[index][32];
    s_cir_tdata <= stream_words[index][31:0];
  endtask

  task automatic send_stream();
    send_words(0, stream_count);
  endtask

  task automatic send_words(input int first, input int count);
    int  index;
    bit  presented;
    int  waited;
    index = first;
    presented = 1'b0;
    sender_done = 1'b0;
    sent_words = 0;
    after_rx_edge();
    while (index < first + count) begin
      if (reset_domain != DOMAIN_NONE && index == reset_index && !case_reset_done) begin
        s_cir_tvalid <= 1'b0;
        apply_case_reset(index, presented);
      end
      if (!presented) begin
        if (cir_gap_percent != 0 && $urandom_range(0, 99) < cir_gap_percent) begin
          s_cir_tvalid <= 1'b0;
          repeat ($urandom_range(1, 4)) after_rx_edge();
        end
        present_word(index);
      end
      waited = 0;
      do begin
        @(negedge clk_rx);
        waited++;
      end while (s_cir_tready !== 1'b1);
      if (presented && waited > 12) begin
        fail($sformatf("the CIR word presented in the first cycle after the reset waited %0d clk_rx cycles", waited));
      end
      presented = 1'b0;
      after_rx_edge();
      last_word_time = $realtime;
      index++;
      sent_words = index;
    end
    s_cir_tvalid <= 1'b0;
    s_cir_tlast <= 1'b0;
    sender_done = 1'b1;
  endtask

  // The sender stands just after a clk_rx rise with nothing presented.
  task automatic apply_case_reset(input int index, output bit presented);
    presented = 1'b0;
    note_state_before_reset();
    after_rx_edge();
    case (reset_domain)
      DOMAIN_RX: begin
        pulse_rx_reset();
        s_cir_tvalid = 1'b1;
        s_cir_tlast = stream_words[index][32];
        s_cir_tdata = stream_words[index][31:0];
        presented = 1'b1;
        fork
          begin
            check_events_after_reset(DOMAIN_RX);
            first_access_done = 1'b1;
          end
        join_none
      end
      DOMAIN_CORE: begin
        pulse_core_reset();
        fork
          first_access_after_core_reset();
        join_none
        after_rx_edge();
      end
      DOMAIN_CFG: begin
        pulse_cfg_reset();
        fork
          first_access_after_cfg_reset();
        join_none
        after_rx_edge();
      end
      DOMAIN_FAB: begin
        pulse_fab_reset();
        fork
          begin
            check_events_after_reset(DOMAIN_FAB);
            first_access_done = 1'b1;
          end
        join_none
        after_rx_edge();
      end
      default: fail($sformatf("reset domain %0d is not known", reset_domain));
    endcase
    case_reset_done = 1'b1;
  endtask

  // R15 in mid-traffic. The counters are noted before EVENTS is cleared, so an event that lands
  // after the clear was counted after the note.
  logic [31:0] status_at_reset = '0;
  logic [31:0] drops_at_reset = '0;
  logic [31:0] rounds_at_reset = '0;

  task automatic note_state_before_reset();
    reg_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF);
    reg_read(ADDR_STATUS, status_at_reset);
    reg_read(ADDR_DROP_COUNT, drops_at_reset);
    reg_read(ADDR_ROUND_COUNT, rounds_at_reset);
    reg_write(ADDR_EVENTS, 32'h3, 4'hF);
    repeat (2) @(posedge clk_cfg);
    irq_high_samples = 0;
  endtask

  // After the reset an EVENTS bit must come with a drop or a finished round that the counters
  // show, counted from the note or, after rst_core_n, from zero. In the cases the reset cuts a
  // round in flight while the engine is busy, so only rst_rx_n makes such a drop this early.
  task automatic check_events_after_reset(input int domain);
    logic [31:0] events;
    logic [31:0] status;
    logic [31:0] drops;
    logic [31:0] rounds;
    string       name;
    name = domain == DOMAIN_RX ? "rst_rx_n" : domain == DOMAIN_CORE ? "rst_core_n"
         : domain == DOMAIN_CFG ? "rst_cfg_n" : "rst_fab_n";
    repeat (20) @(posedge clk_cfg);
    reg_read(ADDR_EVENTS, events);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_DROP_COUNT, drops);
    reg_read(ADDR_ROUND_COUNT, rounds);
    if (domain != DOMAIN_CORE) begin
      drops -= drops_at_reset;
      rounds -= rounds_at_reset;
    end
    if (events[EVENT_DROPPED] && drops == 0) begin
      fail($sformatf("EVENTS.dropped rose in mid-traffic from %s alone", name));
    end
    if (events[EVENT_DONE] && rounds == 0) begin
      fail($sformatf("EVENTS.done rose in mid-traffic from %s alone", name));
    end
    if (events[1:0] == 2'b00 && irq_high_samples != 0) begin
      fail($sformatf("irq rose in mid-traffic from %s alone", name));
    end
    if ((status & ~status_at_reset & 32'h7) != 0) begin
      fail($sformatf("STATUS reads 0x%08h after %s in mid-traffic, 0x%08h before", status, name, status_at_reset));
    end
    $display("After %s in mid-traffic: EVENTS 0x%0h, STATUS 0x%0h (0x%0h before), %0d drops and %0d rounds since",
             name, events, status, status_at_reset, drops, rounds);
  endtask

  // m_res_tready is already high in this run; the counter read goes out with the release
  task automatic first_access_after_core_reset();
    logic [31:0] value;
    axil_access(1'b1, 1'b0, 8'h00, 32'h0, 4'h0, 1'b1, ADDR_ROUND_COUNT, value);
    if (read_accept_time - core_release_time > 8.0 * core_period_ns * 2.0) begin
      fail("the ROUND_COUNT read presented with the release of rst_core_n was taken late");
    end
    if (value !== 32'h0) begin
      fail($sformatf("ROUND_COUNT reads %0d just after rst_core_n, not 0", value));
    end
    check_events_after_reset(DOMAIN_CORE);
    first_access_done = 1'b1;
  endtask

  // a write and a read of two registers presented with the release of rst_cfg_n
  task automatic first_access_after_cfg_reset();
    logic [31:0] value;
    axil_access(1'b1, 1'b1, ADDR_IRQ_ENABLE, 32'h3, 4'hF, 1'b1, ADDR_DETECT_THR, value);
    note_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF);
    if (write_accept_time - cfg_release_time > 8.0 * core_period_ns * 2.0
        || read_accept_time - cfg_release_time > 8.0 * core_period_ns * 2.0) begin
      fail("the register accesses presented with the release of rst_cfg_n were taken late");
    end
    if (value !== reset_value(ADDR_DETECT_THR)) begin
      fail($sformatf("DETECT_THR reads 0x%08h just after rst_cfg_n, not its reset value", value));
    end
    check_events_after_reset(DOMAIN_CFG);
    first_access_done = 1'b1;
  endtask

  // pass-through
  logic [128:0] raw_expected [$];
  int           raw_entry_edges [$];
  bit           raw_source_on = 1'b0;
  bit           raw_sink_on = 1'b0;
  int           raw_idle_percent = 30;
  int           raw_stall_percent = 30;
  int           raw_beats_in = 0;
  int           raw_beats_out = 0;
  int           raw_beats_lost = 0;
  int           raw_probe_edge = 0;
  logic [128:0] raw_probe_beat = '0;
  int           raw_probes = 0;
  bit           raw_full_rate_check = 1'b0;
  int           raw_full_rate_samples = 0;

  task automatic raw_new_beat(input bit now);
    logic [127:0] data;
    logic         last;
    data = {$urandom, $urandom, $urandom, $urandom};
    last = $urandom_range(0, 7) == 0;
    if (now) begin
      s_raw_tdata = data;
      s_raw_tlast = last;
      s_raw_tvalid = 1'b1;
    end else begin
      s_raw_tdata <= data;
      s_raw_tlast <= last;
      s_raw_tvalid <= 1'b1;
    end
  endtask

  task automatic raw_source();
    bit pending;
    int first_wait;
    pending = 1'b0;
    first_wait = -1;
    forever begin
      after_fab_edge();
      if (raw_reset_request) begin
        s_raw_tvalid <= 1'b0;
        pending = 1'b0;
        rst_fab_n = 1'b0;
        fab_reset_time = $realtime;
        raw_beats_lost += raw_expected.size();
        raw_expected.delete();
        raw_entry_edges.delete();
        raw_probe_edge = 0;
        repeat (RESET_CYCLES) @(posedge clk_fab);
        @(negedge clk_fab);
        rst_fab_n = 1'b1;
        raw_new_beat(1'b1);
        pending = 1'b1;
        first_wait = 0;
        raw_reset_request = 1'b0;
      end else if (!pending) begin
        if (raw_source_on && $urandom_range(0, 99) >= raw_idle_percent) begin
          raw_new_beat(1'b0);
          pending = 1'b1;
        end else begin
          s_raw_tvalid <= 1'b0;
        end
      end
      @(negedge clk_fab);
      if (first_wait >= 0) begin
        first_wait++;
      end
      if (pending && s_raw_tready === 1'b1) begin
        if (raw_expected.size() == 0 && raw_probe_edge == 0) begin
          raw_probe_edge = fab_edge + 1;
          raw_probe_beat = {s_raw_tlast, s_raw_tdata};
        end
        raw_expected.push_back({s_raw_tlast, s_raw_tdata});
        raw_entry_edges.push_back(fab_edge + 1);
        raw_beats_in++;
        pending = 1'b0;
        if (first_wait > 6) begin
          fail($sformatf("the pass-through beat presented with the release of rst_fab_n waited %0d cycles", first_wait));
        end
        first_wait = -1;
      end
    end
  endtask

  task automatic raw_sink();
    logic [128:0] expected;
    int           entry_edge;
    forever begin
      after_fab_edge();
      m_raw_tready <= raw_sink_on && $urandom_range(0, 99) >= raw_stall_percent;
      @(negedge clk_fab);
      if (checks_on && rst_fab_n) begin
        if (raw_full_rate_check) begin
          raw_full_rate_samples++;
          if (s_raw_tready !== 1'b1 || m_raw_tvalid !== 1'b1) begin
            fail("the pass-through fell below one beat a cycle with both sides always ready");
          end
        end
        // a beat taken into an empty path leaves on the second edge after it
        if (raw_probe_edge != 0 && fab_edge + 1 == raw_probe_edge + 2) begin
          if (m_raw_tvalid !== 1'b1 || {m_raw_tlast, m_raw_tdata} !== raw_probe_beat) begin
            fail("a beat taken into the empty pass-through is not at its output two cycles later");
          end
          raw_probe_edge = 0;
          raw_probes++;
        end
        if (m_raw_tvalid === 1'b1 && m_raw_tready === 1'b1) begin
          if (raw_expected.size() == 0) begin
            fail("the pass-through delivered a beat that was never sent");
          end
          expected = raw_expected.pop_front();
          entry_edge = raw_entry_edges.pop_front();
          if ({m_raw_tlast, m_raw_tdata} !== expected) begin
            $display("Pass-through beat %0d: got tlast %0d data %h", raw_beats_out, m_raw_tlast, m_raw_tdata);
            $display("                 expected tlast %0d data %h", expected[128], expected[127:0]);
            fail($sformatf("pass-through beat %0d differs from the beat sent", raw_beats_out));
          end
          if (fab_edge + 1 - entry_edge < 2) begin
            fail("a pass-through beat left less than two cycles after it entered");
          end
          raw_beats_out++;
        end
      end
    end
  endtask

  // case files
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < META_WORDS; index++) meta[index] = '1;
    for (int index = 0; index < CFG_MAX; index++) cfg_words[index] = '1;
    for (int index = 0; index < STREAM_MAX; index++) stream_words[index] = '1;
    for (int index = 0; index < EXPECT_MAX; index++) expect_records[index] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "cfg.hex"}, cfg_words);
    $readmemh({folder, "stream.hex"}, stream_words);
    $readmemh({folder, "expect.hex"}, expect_records);

    for (int index = 0; index < META_WORDS; index++) begin
      if (meta[index] === '1 || $isunknown(meta[index])) begin
        fail($sformatf("%smeta.hex is missing or has no word %0d", folder, index));
      end
    end
    cfg_count = meta[0];
    stream_count = meta[1];
    expect_count = meta[2];
    reset_domain = meta[3];
    reset_index = meta[4];
    resume_index = meta[5];
    dropped_rounds = meta[6];
    finished_rounds = meta[7];

    if (cfg_count < 1 || cfg_count >= CFG_MAX || stream_count >= STREAM_MAX || expect_count >= EXPECT_MAX) begin
      fail($sformatf("%s: counts %0d %0d %0d are out of the bench's range", name, cfg_count, stream_count, expect_count));
    end
    for (int index = 0; index <= cfg_count; index++) begin
      if ((cfg_words[index] === '1) != (index == cfg_count)) begin
        fail($sformatf("%scfg.hex does not hold exactly %0d writes", folder, cfg_count));
      end
    end
    if (cfg_words[cfg_count - 1] !== 40'h00_0000_0003) begin
      fail($sformatf("%scfg.hex does not end with a commit of enable", folder));
    end
    for (int index = 0; index <= stream_count; index++) begin
      if ((stream_words[index] === '1) != (index == stream_count)
          || (index < stream_count && stream_words[index][35:33] != 3'b000)) begin
        fail($sformatf("%sstream.hex does not hold exactly %0d words", folder, stream_count));
      end
    end
    for (int index = 0; index <= expect_count; index++) begin
      if ((expect_records[index] === '1) != (index == expect_count)) begin
        fail($sformatf("%sexpect.hex does not hold exactly %0d records", folder, expect_count));
      end
    end
    if (reset_domain > DOMAIN_FAB || (reset_domain != DOMAIN_NONE && reset_index >= stream_count)
        || resume_index > expect_count) begin
      fail($sformatf("%smeta.hex has a reset (%0d at word %0d, resume %0d) that the bench cannot place",
                     folder, reset_domain, reset_index, resume_index));
    end
    $display("Case %s: %0d register writes, %0d CIR words, %0d records, reset domain %0d at word %0d, %0d dropped, %0d finished",
             name, cfg_count, stream_count, expect_count, reset_domain, reset_index, dropped_rounds, finished_rounds);
  endtask

  task automatic write_case_config();
    for (int index = 0; index < cfg_count; index++) begin
      reg_write(cfg_words[index][39:32], cfg_words[index][31:0], 4'hF);
    end
  endtask

  // waiting
  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // poll a register until the masked value matches, for at most about the given clk_core cycles
  task automatic poll_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input int cycles, input string what);
    logic [31:0] read_value;
    realtime     limit;
    limit = $realtime + cycles * core_period_ns;
    forever begin
      reg_read(address, read_value);
      if ((read_value & mask) === value) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: 0x%02h still reads 0x%08h after %0d clk_core cycles", what, address, read_value, cycles));
      end
      wait_core_cycles(32);
    end
  endtask

  task automatic wait_for_sender();
    while (!sender_done) begin
      wait_core_cycles(64);
    end
  endtask

  // records must keep coming until the expected list is complete
  task automatic wait_for_records(input int idle_cycles);
    while (record_index < expect_count) begin
      wait_core_cycles(256);
      if ($realtime - last_record_time > idle_cycles * core_period_ns && sender_done) begin
        fail($sformatf("records stopped at %0d of %0d", record_index, expect_count));
      end
    end
  endtask

  // A later call moves the deadline, so a run can give each of its steps its own limit.
  realtime watchdog_deadline = 0;
  real     watchdog_limit_ns = 0.0;

  task automatic start_watchdog(input real limit_ns);
    bit running;
    running = watchdog_deadline != 0;
    watchdog_deadline = $realtime + limit_ns;
    watchdog_limit_ns = limit_ns;
    if (!running) begin
      fork
        begin
          while ($realtime < watchdog_deadline) begin
            #(watchdog_deadline - $realtime);
          end
          fail($sformatf("watchdog after %0.0f ns: %0d of %0d CIR words sent, %0d of %0d records",
                         watchdog_limit_ns, sent_words, stream_count, record_index, expect_count));
        end
      join_none
    end
  endtask

  // case runs
  task automatic run_case();
    int rounds;
    rounds = stream_count / TAPS_PER_ROUND + 2;
    start_watchdog((ready_mode == READY_STRETCHES ? 900_000.0 : 350_000.0) * rounds);
    last_record_time = $realtime;
    case_reset_done = 1'b0;
    first_access_done = 1'b0;
    write_case_config();
    fork
      send_stream();
    join_none
    if (reset_domain == DOMAIN_CFG) begin
      follow_cfg_reset();
    end
    finish_case();
  endtask

  // After rst_cfg_n the committed enable is clear: the engine finishes its round on its shadows
  // and must take no new one until the configuration is written and committed again.
  task automatic follow_cfg_reset();
    logic [31:0] status;
    int          records_then;
    realtime     limit;
    wait (case_reset_done && first_access_done);
    poll_register(ADDR_STATUS, 32'h1 << STATUS_BUSY, 32'h0, 60000, "the round in progress after rst_cfg_n");
    wait_core_cycles(300);
    records_then = record_index;
    limit = $realtime + 60000 * core_period_ns;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_BUSY]) begin
        fail("the engine took a round after rst_cfg_n before enable was committed again");
      end
      if (status[STATUS_HELD] || sender_done || $realtime > limit) begin
        break;
      end
      wait_core_cycles(64);
    end
    if (!status[STATUS_HELD] && !sender_done) begin
      fail("no round was held while enable was not committed");
    end
    repeat (30) begin
      wait_core_cycles(64);
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_BUSY]) begin
        fail("the engine took a held round before enable was committed again");
      end
    end
    if (record_index != records_then) begin
      fail("records came while enable was not committed");
    end
    $display("After rst_cfg_n the engine finished its round and held the next one; writing the configuration again");
    write_case_config();
  endtask

  task automatic finish_case();
    logic [31:0] value;
    logic [31:0] events;
    wait_for_sender();
    wait (reset_domain == DOMAIN_NONE || first_access_done);
    wait_for_records(60000);
    poll_register(ADDR_ROUND_COUNT, 32'hFFFF, finished_rounds, 60000, "finished rounds");
    wait_core_cycles(2000);
    reg_expect(ADDR_ROUND_COUNT, finished_rounds, "finished rounds");
    reg_expect(ADDR_DROP_COUNT, dropped_rounds, "dropped rounds");
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_BUSY] || value[STATUS_HELD]) begin
      fail($sformatf("STATUS reads 0x%08h after the last round", value));
    end
    if (record_index != expect_count || m_res_tvalid !== 1'b0) begin
      fail("a record is left over after the last round");
    end

    // events of the run
    reg_read(ADDR_EVENTS, events);
    if (events[31:2] != 0) begin
      fail($sformatf("EVENTS reads 0x%08h", events));
    end
    if (finished_rounds > 0 && !events[EVENT_DONE]) begin
      fail("EVENTS.done is clear although rounds finished");
    end
    if (finished_rounds == 0 && events[EVENT_DONE] && reset_domain != DOMAIN_CORE) begin
      fail("EVENTS.done is set although no round finished");
    end
    if (dropped_rounds > 0 && !events[EVENT_DROPPED] && reset_domain != DOMAIN_CFG) begin
      fail("EVENTS.dropped is clear although rounds were dropped");
    end
    if (dropped_rounds == 0 && events[EVENT_DROPPED] && reset_domain != DOMAIN_CORE) begin
      fail("EVENTS.dropped is set although no round was dropped");
    end
    if (irq !== |(events[1:0] & irq_enable_shadow)) begin
      fail($sformatf("irq is %b with EVENTS 0x%0h and IRQ_ENABLE 0x%0h", irq, events, irq_enable_shadow));
    end
  endtask

  // PERF_SLOT_MAX and PERF_ROUND lie within the budget after a round, and are zero before any
  task automatic report_figures(input bit workload);
    logic [31:0] slot_cycles;
    logic [31:0] round_cycles;
    logic [31:0] rounds;
    int          slot_least;
    reg_read(ADDR_PERF_SLOT_MAX, slot_cycles);
    reg_read(ADDR_PERF_ROUND, round_cycles);
    reg_read(ADDR_ROUND_COUNT, rounds);
    $display("FIGURE slot_cycles %0d", slot_cycles);
    if (workload) begin
      $display("FIGURE round_cycles %0d", round_cycles);
    end
    slot_least = workload ? WORKLOAD_SLOT_LEAST : PASS_LEAST;
    if (rounds == 0 && (slot_cycles != 0 || round_cycles != 0)) begin
      fail($sformatf("PERF_SLOT_MAX %0d and PERF_ROUND %0d before any round finished", slot_cycles, round_cycles));
    end
    if (rounds != 0 && (slot_cycles < slot_least || round_cycles < 16 * slot_least || round_cycles < slot_cycles)) begin
      fail($sformatf("PERF_SLOT_MAX %0d and PERF_ROUND %0d are too short for the last round", slot_cycles, round_cycles));
    end
    if (slot_cycles > SLOT_BUDGET) begin
      fail($sformatf("the longest slot took %0d clk_core cycles, over the budget of %0d", slot_cycles, SLOT_BUDGET));
    end
    if (round_cycles > ROUND_BUDGET) begin
      fail($sformatf("the round took %0d clk_core cycles, over the budget of %0d", round_cycles, ROUND_BUDGET));
    end
  endtask

  // A reset of one domain alone, with no traffic, must raise no event, status bit or irq.
  task automatic quiet_reset_check(input int domain);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] drops_before;
    reg_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF);
    reg_write(ADDR_EVENTS, 32'h3, 4'hF);
    reg_expect(ADDR_EVENTS, 32'h0, "EVENTS after clearing");
    repeat (4) @(posedge clk_cfg);
    reg_read(ADDR_STATUS, status_before);
    reg_read(ADDR_DROP_COUNT, drops_before);
    if (status_before[STATUS_BUSY] || status_before[STATUS_HELD]) begin
      fail($sformatf("STATUS reads 0x%08h with no traffic", status_before));
    end
    irq_must_stay_low = 1'b1;
    case (domain)
      DOMAIN_RX: pulse_rx_reset();
      DOMAIN_CORE: pulse_core_reset();
      DOMAIN_CFG: pulse_cfg_reset();
      default: pulse_fab_reset();
    endcase
    repeat (40) @(posedge clk_cfg);
    reg_expect(ADDR_EVENTS, 32'h0, "EVENTS after a reset alone");
    reg_read(ADDR_STATUS, status_after);
    if (status_after[STATUS_BUSY] || status_after[STATUS_HELD]
        || status_after[STATUS_STAGED] != (domain == DOMAIN_CFG ? 1'b0 : status_before[STATUS_STAGED])) begin
      fail($sformatf("STATUS reads 0x%08h after a reset alone, 0x%08h before", status_after, status_before));
    end
    case (domain)
      DOMAIN_CORE: begin
        reg_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after rst_core_n");
        reg_expect(ADDR_ROUND_COUNT, 32'h0, "ROUND_COUNT after rst_core_n");
        reg_expect(ADDR_PERF_SLOT_MAX, 32'h0, "PERF_SLOT_MAX after rst_core_n");
        reg_expect(ADDR_PERF_ROUND, 32'h0, "PERF_ROUND after rst_core_n");
      end
      DOMAIN_CFG: begin
        reg_expect(ADDR_CTRL, 32'h0, "CTRL after rst_cfg_n");
        reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_cfg_n");
        reg_expect(ADDR_DETECT_THR, reset_value(ADDR_DETECT_THR), "DETECT_THR after rst_cfg_n");
        reg_expect(ADDR_TEMPLATE0, 32'h0, "TEMPLATE0 after rst_cfg_n");
        reg_expect(ADDR_DROP_COUNT, drops_before, "DROP_COUNT after rst_cfg_n");
        reg_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF);
      end
      default: begin
        reg_expect(ADDR_DROP_COUNT, drops_before, "DROP_COUNT after a reset with no round in flight");
      end
    endcase
    repeat (8) @(posedge clk_cfg);
    irq_must_stay_low = 1'b0;
    if (irq !== 1'b0) begin
      fail("irq is high after a reset alone");
    end
  endtask

  // registers
  // every listed register and a few unlisted offsets against the bench's copy
  task automatic check_register_file(input string what);
    logic [7:0] address;
    for (int word = 0; word < 26; word++) begin
      address = 8'(word * 4);
      if (address == ADDR_STATUS || address == ADDR_EVENTS
          || (address >= ADDR_DROP_COUNT && address <= ADDR_PERF_ROUND)) begin
        continue;
      end
      reg_expect(address, address == ADDR_ID ? BLOCK_ID : staged[word], what);
    end
    reg_expect(8'h2C, 32'h0, {what, ", unlisted offset"});
    reg_expect(8'h64, 32'h0, {what, ", unlisted offset"});
    reg_expect(8'h80, 32'h0, {what, ", unlisted offset"});
    reg_expect(8'hFC, 32'h0, {what, ", unlisted offset"});
  endtask

  task automatic write_and_check(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    reg_write(address, data, strobe);
    reg_expect(address, staged[address[7:2]], $sformatf("write of 0x%08h with strobe %b", data, strobe));
  endtask

  task automatic test_reset_values();
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDR_EVENTS, 32'h0, "EVENTS after reset");
    reg_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after reset");
    reg_expect(ADDR_ROUND_COUNT, 32'h0, "ROUND_COUNT after reset");
    reg_expect(ADDR_PERF_SLOT_MAX, 32'h0, "PERF_SLOT_MAX after reset");
    reg_expect(ADDR_PERF_ROUND, 32'h0, "PERF_ROUND after reset");
    check_register_file("reset value");
    if (irq !== 1'b0) begin
      fail("irq is high after reset");
    end
  endtask

  task automatic test_read_back();
    logic [7:0]  address;
    logic [31:0] patterns [0:3];
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_A5A5;
    patterns[3] = 32'h5A5A_5A5A;
    for (int word = 3; word < 20; word++) begin
      address = 8'(word * 4);
      if (writable_bits(address) == 0) begin
        continue;
      end
      for (int pattern = 0; pattern < 4; pattern++) begin
        write_and_check(address, patterns[pattern], 4'hF);
      end
      write_and_check(address, $urandom, 4'hF);
    end

    // enable is staged, commit reads as zero
    write_and_check(ADDR_CTRL, 32'hFFFF_FFFD, 4'hF);
    write_and_check(ADDR_CTRL, 32'h0000_0000, 4'hF);
  endtask

  task automatic test_strobes();
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] result;
    for (int trial = 0; trial < 48; trial++) begin
      address = 8'($urandom_range(4, 19) * 4);
      if (writable_bits(address) == 0) begin
        continue;
      end
      strobe = 4'($urandom_range(0, 15));
      data = $urandom;
      result = written_value(address, staged[address[7:2]], data, strobe);
      // a part merged into -32,768 would test the clamp, which has its own test below
      if (is_template(address) && (result[15:0] == 16'h8001 || result[31:16] == 16'h8001)) begin
        continue;
      end
      write_and_check(address, data, strobe);
    end
  endtask

  task automatic test_template_clamp();
    write_and_check(ADDR_TEMPLATE0, 32'h8000_8000, 4'hF);
    write_and_check(8'h34, 32'h8000_1234, 4'hF);
    write_and_check(8'h38, 32'h7FFF_8000, 4'hF);
    write_and_check(8'h3C, 32'h8001_8001, 4'hF);
    write_and_check(8'h40, 32'hFFFF_0000, 4'hF);
    write_and_check(8'h44, 32'h8000_7FFF, 4'hF);
    write_and_check(8'h48, 32'h0001_8000, 4'hF);
    write_and_check(ADDR_TEMPLATE7, 32'h8000_8000, 4'hF);
    reg_expect(ADDR_TEMPLATE0, 32'h8001_8001, "template -32,768 is stored as -32,767");
  endtask

  task automatic test_read_only_and_unlisted();
    logic [7:0] targets [0:10];
    targets[0] = ADDR_STATUS;
    targets[1] = ADDR_DROP_COUNT;
    targets[2] = ADDR_ROUND_COUNT;
    targets[3] = ADDR_PERF_SLOT_MAX;
    targets[4] = ADDR_PERF_ROUND;
    targets[5] = ADDR_ID;
    targets[6] = 8'h2C;
    targets[7] = 8'h64;
    targets[8] = 8'h7C;
    targets[9] = 8'hA0;
    targets[10] = 8'hFC;
    for (int index = 0; index < 11; index++) begin
      reg_write(targets[index], 32'hFFFF_FFFF, 4'hF);
    end
    reg_expect(ADDR_STATUS, 32'h0000_0004, "STATUS after writes to read-only offsets");
    reg_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    reg_expect(ADDR_ROUND_COUNT, 32'h0, "ROUND_COUNT after a write");
    reg_expect(ADDR_PERF_SLOT_MAX, 32'h0, "PERF_SLOT_MAX after a write");
    reg_expect(ADDR_PERF_ROUND, 32'h0, "PERF_ROUND after a write");
    check_register_file("after writes to read-only and unlisted offsets");
  endtask

  // a write and a read of one register accepted on one edge: the read returns the old value
  task automatic test_write_read_collision();
    logic [31:0] old_value;
    logic [31:0] value;
    int          met;
    met = 0;
    for (int trial = 0; trial < 6; trial++) begin
      old_value = staged[ADDR_SLOT_BASE[7:2]];
      axil_access(1'b0, 1'b1, ADDR_SLOT_BASE, 32'h1357_0000 + 32'(trial), 4'hF, 1'b1, ADDR_SLOT_BASE, value);
      note_write(ADDR_SLOT_BASE, 32'h1357_0000 + 32'(trial), 4'hF);
      if (write_accept_time == read_accept_time) begin
        met++;
        if (value !== old_value) begin
          fail($sformatf("a read accepted with a write of the same register returned 0x%08h, not the old 0x%08h",
                         value, old_value));
        end
      end else if (read_accept_time < write_accept_time && value !== old_value) begin
        fail("a read accepted before a write returned the new value");
      end
    end
    if (met == 0) begin
      fail("a write and a read presented together were never accepted on the same edge");
    end
    reg_expect(ADDR_SLOT_BASE, staged[ADDR_SLOT_BASE[7:2]], "SLOT_BASE after the collisions");
  endtask

  // One write at a time: the second waits for the first response, and an address alone is not taken.
  task automatic test_write_ordering();
    logic [31:0] unused;
    realtime     accepted;
    bit          second_done;
    hold_write_response = 1'b1;
    accepted = write_accept_time;
    fork
      axil_access(1'b0, 1'b1, ADDR_NOISE_THR, 32'h0000_0111, 4'hF, 1'b0, 8'h00, unused);
    join_none
    wait (write_accept_time != accepted);
    accepted = write_accept_time;
    second_done = 1'b0;
    fork
      begin
        axil_access(1'b0, 1'b1, ADDR_NOISE_THR, 32'h0000_0222, 4'hF, 1'b0, 8'h00, unused);
        second_done = 1'b1;
      end
    join_none
    repeat (8) @(posedge clk_cfg);
    if (write_accept_time != accepted) begin
      fail("a second write was taken while the first response waited");
    end
    hold_write_response = 1'b0;
    wait (second_done);
    note_write(ADDR_NOISE_THR, 32'h0000_0222, 4'hF);
    reg_expect(ADDR_NOISE_THR, 32'h0000_0222, "NOISE_THR after two writes in order");

    // address first, data four cycles later
    after_cfg_edge();
    s_axil_awaddr <= ADDR_EDGE_FRAC;
    s_axil_awvalid <= 1'b1;
    repeat (3) @(posedge clk_cfg);
    after_cfg_edge();
    axil_access(1'b1, 1'b1, ADDR_EDGE_FRAC, 32'h0000_0033, 4'hF, 1'b0, 8'h00, unused);
    note_write(ADDR_EDGE_FRAC, 32'h0000_0033, 4'hF);
    reg_expect(ADDR_EDGE_FRAC, 32'h0000_0033, "EDGE_FRAC after an early address");
  endtask

  // Commit copies the staging set; it ignores wstrb.
  task automatic test_commit();
    logic [31:0] status;
    write_and_check(ADDR_DETECT_THR, 32'h0000_2345, 4'hF);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_STAGED]) begin
      fail("STATUS.staged is clear after a staging write");
    end
    reg_write(ADDR_CTRL, 32'h0000_0003, 4'h0);
    reg_read(ADDR_STATUS, status);
    if (status !== 32'h0) begin
      fail($sformatf("STATUS reads 0x%08h after a commit with no strobes", status));
    end
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a commit with no strobes");
    write_and_check(ADDR_GUARD, 32'h0000_0005, 4'hF);
    reg_write(ADDR_CTRL, 32'h0000_0002, 4'hF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a commit");
  endtask

  task automatic load_zero_round();
    for (int index = 0; index < TAPS_PER_ROUND; index++) begin
      stream_words[index] = {3'b000, index == TAPS_PER_ROUND - 1, 32'h0};
    end
    stream_count = TAPS_PER_ROUND;
    reset_domain = DOMAIN_NONE;
  endtask

  task automatic load_short_round();
    stream_words[0] = {3'b000, 1'b1, 32'h0001_0001};
    stream_count = 1;
    reset_domain = DOMAIN_NONE;
  endtask

  task automatic expect_irq(input bit level, input string what);
    repeat (3) @(posedge clk_cfg);
    cfg_sample();
    if (irq !== level) begin
      fail($sformatf("irq is %b, expected %b, %s", irq, level, what));
    end
  endtask

  task automatic test_events();
    logic [31:0] status;
    bit          busy_seen;

    // a round of one tap is dropped
    write_and_check(ADDR_IRQ_ENABLE, 32'h0, 4'hF);
    reg_write(ADDR_EVENTS, 32'h3, 4'hF);
    load_short_round();
    send_stream();
    poll_register(ADDR_EVENTS, 32'h3, 32'h2, 4000, "EVENTS.dropped after an early tlast");
    reg_expect(ADDR_DROP_COUNT, 32'h1, "DROP_COUNT after an early tlast");
    expect_irq(1'b0, "with IRQ_ENABLE clear");
    write_and_check(ADDR_IRQ_ENABLE, 32'h2, 4'hF);
    expect_irq(1'b1, "with EVENTS.dropped enabled");
    write_and_check(ADDR_IRQ_ENABLE, 32'h1, 4'hF);
    expect_irq(1'b0, "with only EVENTS.done enabled");
    write_and_check(ADDR_IRQ_ENABLE, 32'h3, 4'hF);
    expect_irq(1'b1, "with both events enabled");
    reg_write(ADDR_EVENTS, 32'h1, 4'hF);
    reg_expect(ADDR_EVENTS, 32'h2, "EVENTS after clearing only done");
    reg_write(ADDR_EVENTS, 32'h2, 4'h0);
    reg_expect(ADDR_EVENTS, 32'h0, "EVENTS after a clear with no strobes");
    expect_irq(1'b0, "after EVENTS was cleared");

    // with enable committed clear, an accepted round is held and not taken
    load_zero_round();
    send_stream();
    poll_register(ADDR_STATUS, 32'h3, 32'h2, 8000, "STATUS.held for a round with enable clear");
    wait_core_cycles(2000);
    reg_read(ADDR_STATUS, status);
    if (status[1:0] != 2'b10) begin
      fail($sformatf("STATUS reads 0x%08h while a round waits for enable", status));
    end
    reg_expect(ADDR_ROUND_COUNT, 32'h0, "ROUND_COUNT while enable is clear");

    // a commit of enable takes it; an empty round gives no record
    busy_seen = 1'b0;
    reg_write(ADDR_CTRL, 32'h0000_0003, 4'hF);
    for (int poll = 0; poll < 400 && !busy_seen; poll++) begin
      reg_read(ADDR_STATUS, status);
      busy_seen = status[STATUS_BUSY];
    end
    if (!busy_seen) begin
      fail("STATUS.busy never rose after enable was committed with a round held");
    end
    if (status[STATUS_HELD]) begin
      fail("STATUS.held stayed set after the take");
    end
    poll_register(ADDR_EVENTS, 32'h1, 32'h1, 30000, "EVENTS.done after an empty round");
    reg_expect(ADDR_ROUND_COUNT, 32'h1, "ROUND_COUNT after one round");
    reg_read(ADDR_STATUS, status);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("STATUS reads 0x%08h after the round", status));
    end
    expect_irq(1'b1, "after EVENTS.done");
    reg_write(ADDR_EVENTS, 32'h3, 4'hF);
    expect_irq(1'b0, "after EVENTS was cleared");
    if (record_index != 0) begin
      fail("an empty round gave records");
    end
  endtask

  // An event and a clear of the same EVENTS bit on one edge: the event wins. The clears go out
  // back to back while a dropped round comes in; irq shows how long the bit stayed set.
  task automatic test_event_clear_collision();
    logic [31:0] drops;
    realtime     accepts [0:79];
    int          spacing;
    int          collisions;
    int          expected_drops;
    write_and_check(ADDR_IRQ_ENABLE, 32'h2, 4'hF);
    reg_write(ADDR_EVENTS, 32'h3, 4'hF);
    load_short_round();
    reg_read(ADDR_DROP_COUNT, drops);
    expected_drops = drops;
    collisions = 0;
    spacing = 0;
    for (int trial = 0; trial < 12; trial++) begin
      irq_high_samples = 0;
      sender_done = 1'b0;
      fork
        begin
          repeat (3 + trial) @(posedge clk_rx);
          send_stream();
        end
      join_none
      for (int write = 0; write < 80; write++) begin
        reg_write(ADDR_EVENTS, 32'h2, 4'hF);
        accepts[write] = write_accept_time;
      end
      spacing = int'((accepts[79] - accepts[40]) / (2.0 * core_period_ns) / 39.0);
      wait (sender_done);
      expected_drops++;
      reg_expect(ADDR_DROP_COUNT, 32'(expected_drops), "DROP_COUNT during the clear trials");
      reg_expect(ADDR_EVENTS, 32'h0, "EVENTS after the clear trials");
      if (irq_high_samples == 0) begin
        fail($sformatf("trial %0d: a dropped round set no EVENTS bit while clears were going on", trial));
      end
      if (irq_high_samples == spacing) begin
        collisions++;
      end
    end
    $display("Event and clear met on one edge in %0d of 12 trials (clears every %0d cycles)", collisions, spacing);
    if (collisions == 0) begin
      fail("no trial made the event and the clear meet");
    end
    write_and_check(ADDR_IRQ_ENABLE, 32'h0, 4'hF);
  endtask

  // rounds of one tap, each dropped, up to a DROP_COUNT of target
  task automatic drop_up_to(input logic [31:0] target);
    logic [31:0] drops;
    int          remaining;
    reg_read(ADDR_DROP_COUNT, drops);
    remaining = target - drops;
    while (remaining > 0) begin
      send_words(0, remaining > STREAM_MAX ? STREAM_MAX : remaining);
      remaining -= remaining > STREAM_MAX ? STREAM_MAX : remaining;
    end
    poll_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, target, 4000, $sformatf("DROP_COUNT at 0x%04h", target));
  endtask

  // Reads of DROP_COUNT back to back while one more round is dropped, the round's word sent
  // lead cycles after the first read. Returns when the last read of the old count and the first
  // of the new one were sampled, after the word.
  task automatic count_change_trial(input int lead, input logic [31:0] old_count,
                                    output real last_old_ns, output real first_new_ns);
    logic [31:0] value;
    realtime     last_old;
    realtime     first_new;
    int          new_reads;
    bit          word_sent;
    last_old = 0;
    first_new = 0;
    new_reads = 0;
    word_sent = 1'b0;
    fork
      begin
        wait_core_cycles(lead);
        send_words(0, 1);
        word_sent = 1'b1;
      end
    join_none
    for (int read = 0; read < 60 && new_reads < 3; read++) begin
      reg_read(ADDR_DROP_COUNT, value);
      if (value === old_count) begin
        if (new_reads != 0) begin
          fail($sformatf("DROP_COUNT read 0x%04h again after 0x%04h", old_count, old_count + 1));
        end
        last_old = read_accept_time;
      end else if (value === old_count + 1) begin
        if (new_reads == 0) first_new = read_accept_time;
        new_reads++;
      end else begin
        fail($sformatf("DROP_COUNT read 0x%08h while changing from 0x%04h to 0x%04h", value, old_count, old_count + 1));
      end
    end
    wait (word_sent);
    if (new_reads == 0 || last_old == 0) begin
      fail($sformatf("the DROP_COUNT reads did not span the change from 0x%04h", old_count));
    end
    last_old_ns = last_old - last_word_time;
    first_new_ns = first_new - last_word_time;
  endtask

  // A read sampled on the clk_core edge where a core counter changes returns the count from
  // before that edge. Each trial is at another phase and crosses a change of 13 bits or more
  // (0x0FFF to 0x1000 and so on), so a read that mixed the two counts would show. Across the
  // trials the old count must never be seen later after the word than the new one, beyond the
  // one clk_core cycle that the CIR FIFO's synchronizers may add.
  task automatic test_count_read_on_change();
    real last_old_ns;
    real first_new_ns;
    real latest_old_ns;
    real earliest_new_ns;
    latest_old_ns = 0.0;
    earliest_new_ns = 1.0e9;
    for (int step = 1; step < 16; step++) begin
      drop_up_to(32'(step * 'h1000 - 1));
      count_change_trial(step, 32'(step * 'h1000 - 1), last_old_ns, first_new_ns);
      if (last_old_ns > latest_old_ns) latest_old_ns = last_old_ns;
      if (first_new_ns < earliest_new_ns) earliest_new_ns = first_new_ns;
    end
    $display("DROP_COUNT reads: old count up to %0.1f ns after the word, new count from %0.1f ns",
             latest_old_ns, earliest_new_ns);
    if (latest_old_ns >= earliest_new_ns + core_period_ns) begin
      fail("a DROP_COUNT read returned the old count later after the word than another returned the new one");
    end
  endtask

  // DROP_COUNT stops at 65,535 and the event still sets
  task automatic test_drop_saturation();
    reg_write(ADDR_EVENTS, 32'h3, 4'hF);
    for (int index = 0; index < STREAM_MAX; index++) begin
      stream_words[index] = {3'b000, 1'b1, 32'(index)};
    end
    stream_count = STREAM_MAX;
    reset_domain = DOMAIN_NONE;
    test_count_read_on_change();
    drop_up_to(32'hFFFE);
    send_words(0, 1);
    poll_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'hFFFF, 4000, "DROP_COUNT at its limit");
    reg_write(ADDR_EVENTS, 32'h3, 4'hF);
    send_words(0, 100);
    wait_core_cycles(200);
    reg_expect(ADDR_DROP_COUNT, 32'hFFFF, "DROP_COUNT past its limit");
    reg_expect(ADDR_EVENTS, 32'h2, "EVENTS after drops past the count's limit");
    reg_write(ADDR_EVENTS, 32'h3, 4'hF);
  endtask

  task automatic test_regs();
    reset_register_shadow();
    start_watchdog(6_000_000.0);
    test_reset_values();
    test_read_back();
    test_strobes();
    test_template_clamp();
    test_read_only_and_unlisted();
    test_write_read_collision();
    axil_stalls = 1'b1;
    test_write_ordering();
    check_register_file("with random response stalls");
    axil_stalls = 1'b0;
    test_commit();
    test_events();
    test_event_clear_collision();
    test_drop_saturation();
    check_register_file("at the end");
  endtask

  // configuration run
  logic [39:0] second_cfg_words [0:CFG_MAX-1];
  logic [63:0] first_set_records [0:EXPECT_MAX-1];
  logic [63:0] second_set_records [0:EXPECT_MAX-1];
  int          second_cfg_count = 0;
  int          set_records = 0;

  task automatic load_config_case();
    load_case("config");
    for (int index = 0; index < CFG_MAX; index++) second_cfg_words[index] = '1;
    for (int index = 0; index < EXPECT_MAX; index++) begin
      first_set_records[index] = '1;
      second_set_records[index] = '1;
    end
    $readmemh("tests/cases/config/cfg_b.hex", second_cfg_words);
    $readmemh("tests/cases/config/expect_a.hex", first_set_records);
    $readmemh("tests/cases/config/expect_b.hex", second_set_records);
    second_cfg_count = 0;
    while (second_cfg_count < CFG_MAX && second_cfg_words[second_cfg_count] !== '1) begin
      second_cfg_count++;
    end
    set_records = expect_count / 2;
    if (second_cfg_count < 2 || second_cfg_words[second_cfg_count - 1] !== 40'h00_0000_0003
        || stream_count != 2 * TAPS_PER_ROUND || set_records == 0
        || first_set_records[set_records - 1] === '1 || first_set_records[set_records] !== '1
        || second_set_records[set_records - 1] === '1 || second_set_records[set_records] !== '1) begin
      fail("tests/cases/config does not hold two configurations, one round twice and its records under each");
    end
  endtask

  // records of the round's first two slots, the part that the sweep compares
  function automatic int early_records(input bit second);
    int count;
    count = 0;
    for (int index = 0; index < set_records; index++) begin
      if ((second ? second_set_records[index][55:52] : first_set_records[index][55:52]) <= 4'd1) begin
        count++;
      end
    end
    return count;
  endfunction

  // R4: half of the new template is staged before a take and the rest after it. The round in
  // progress keeps the committed set, and the next round gets the new one.
  task automatic test_update_across_take();
    logic [7:0] address;
    write_case_config();
    for (int index = 0; index < second_cfg_count; index++) begin
      address = second_cfg_words[index][39:32];
      if (address >= ADDR_TEMPLATE0 && address <= 8'h3C) begin
        reg_write(address, second_cfg_words[index][31:0], 4'hF);
      end
    end
    send_words(0, TAPS_PER_ROUND);
    poll_register(ADDR_STATUS, 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, 8000, "the first round's take");
    for (int index = 0; index < second_cfg_count; index++) begin
      address = second_cfg_words[index][39:32];
      if (!(address >= ADDR_TEMPLATE0 && address <= 8'h3C)) begin
        reg_write(address, second_cfg_words[index][31:0], 4'hF);
      end
    end
    send_words(TAPS_PER_ROUND, TAPS_PER_ROUND);
    finish_case();
  endtask

  // One trial: the round's last word and a commit of the second set, the commit offset by some
  // clk_core cycles. Returns which set the take got and how far the commit came after the word.
  task automatic commit_take_trial(input int offset, output int outcome, output int delta);
    int wanted;
    pulse_core_reset();
    record_index = 0;
    for (int index = 0; index < set_records; index++) begin
      expect_records[index] = first_set_records[index];
      alternate_records[index] = second_set_records[index];
    end
    expect_count = set_records;
    either_set = 1'b1;
    chosen_set = -1;
    write_case_config();
    for (int index = 0; index < second_cfg_count - 1; index++) begin
      reg_write(second_cfg_words[index][39:32], second_cfg_words[index][31:0], 4'hF);
    end
    send_words(0, TAPS_PER_ROUND - 1);
    wait_core_cycles(150);
    fork
      begin
        if (offset < 0) wait_core_cycles(-offset);
        send_words(TAPS_PER_ROUND - 1, 1);
      end
      begin
        if (offset > 0) wait_core_cycles(offset);
        reg_write(ADDR_CTRL, 32'h3, 4'hF);
      end
    join
    delta = int'((write_accept_time - last_word_time) / core_period_ns);
    wait (chosen_set >= 0);
    wanted = early_records(chosen_set == 1);
    while (record_index < wanted) begin
      wait_core_cycles(64);
    end
    outcome = chosen_set;
    either_set = 1'b0;
    $display("Commit %0d clk_core cycles after the round's last word: the take got configuration %s",
             delta, outcome == 1 ? "B (the new one)" : "A (the old one)");
  endtask

  // A commit and a take on one edge: the take gets the set committed before that edge. The
  // take's edge cannot be seen at the ports, so we search for the commit time where the outcome
  // turns from the new set to the old one and check that it turns once and cleanly.
  task automatic test_commit_on_take();
    int early;
    int late;
    int middle;
    int outcome;
    int delta;
    int deltas [$];
    int outcomes [$];
    early = -40;
    late = 400;
    commit_take_trial(early, outcome, delta);
    deltas.push_back(delta);
    outcomes.push_back(outcome);
    if (outcome != 1) begin
      fail("a commit well before the take did not reach the round");
    end
    commit_take_trial(late, outcome, delta);
    deltas.push_back(delta);
    outcomes.push_back(outcome);
    if (outcome != 0) begin
      fail("a commit well after the take reached the round in progress");
    end
    while (late - early > 1) begin
      middle = (early + late) / 2;
      commit_take_trial(middle, outcome, delta);
      deltas.push_back(delta);
      outcomes.push_back(outcome);
      if (outcome == 1) early = middle;
      else late = middle;
    end

    // the new set may not win after the old one did, beyond one clk_cfg cycle of jitter
    foreach (deltas[new_index]) begin
      foreach (deltas[old_index]) begin
        if (outcomes[new_index] == 1 && outcomes[old_index] == 0 && deltas[new_index] > deltas[old_index] + 2) begin
          fail($sformatf("a commit %0d cycles after the last word reached the round, but one at %0d cycles did not",
                         deltas[new_index], deltas[old_index]));
        end
      end
    end
    early = -1000;
    late = 1000;
    foreach (deltas[index]) begin
      if (outcomes[index] == 1 && deltas[index] > early) early = deltas[index];
      if (outcomes[index] == 0 && deltas[index] < late) late = deltas[index];
    end
    $display("In %0d trials a commit reached the take up to %0d clk_core cycles after the last word, and missed it from %0d on",
             deltas.size(), early, late);
  endtask

  // resets around a take and an event
  logic [39:0] staged_cfg_words [0:CFG_MAX-1];
  int          staged_cfg_count = 0;

  // a clk_core edge named from the one on which clk_cfg saw the done pulse
  function automatic string edge_name(input int from_sighting);
    if (from_sighting == 0) return "the sighting edge";
    return $sformatf("the sighting edge %s %0d", from_sighting < 0 ? "-" : "+", from_sighting < 0 ? -from_sighting : from_sighting);
  endfunction

  // The edge itself counts while the bench is still in its time step.
  task automatic wait_for_core_edge(input int edge_number, input string what);
    if (core_edge > edge_number || (core_edge == edge_number && $realtime > core_edge_time)) begin
      fail($sformatf("%s: clk_core edge %0d had passed when the bench got there", what, edge_number));
    end
    wait (core_edge == edge_number);
  endtask

  // A fresh engine holds the first round of the stream while the committed enable is clear, and a
  // commit of enable then takes it. The take's edge follows from the commit's edge alone.
  task automatic take_on_commit(input int words, output int commit_edge);
    pulse_core_reset();
    record_index = 0;
    reg_write(ADDR_CTRL, 32'h2, 4'hF);
    reg_write(ADDR_IRQ_ENABLE, 32'h1, 4'hF);
    reg_write(ADDR_EVENTS, 32'h3, 4'hF);
    fork
      send_words(0, words);
    join_none
    poll_register(ADDR_STATUS, 32'h3, 32'h2, 8000, "the round held before enable is committed");
    irq_rise_edge = -1;
    irq_watch = 1'b1;
    irq_high_samples = 0;
    reg_write(ADDR_CTRL, 32'h3, 4'hF);
    commit_edge = write_accept_edge;
  endtask

  task automatic load_take_case();
    load_case("take");
    for (int index = 0; index < CFG_MAX; index++) staged_cfg_words[index] = '1;
    $readmemh("tests/cases/take/cfg_staged.hex", staged_cfg_words);
    staged_cfg_count = 0;
    while (staged_cfg_count < CFG_MAX && staged_cfg_words[staged_cfg_count] !== '1) begin
      if (staged_cfg_words[staged_cfg_count][39:32] == ADDR_CTRL) begin
        fail("tests/cases/take/cfg_staged.hex writes CTRL");
      end
      staged_cfg_count++;
    end
    if (staged_cfg_count == 0 || stream_count != 2 * TAPS_PER_ROUND || finished_rounds != 2
        || expect_count == 0 || expect_records[0][51:48] != 4'd1) begin
      fail("tests/cases/take does not hold a staged set, an empty round and a round with records");
    end
  endtask

  // rst_cfg_n in the take cycle. Round 0 of the take case is empty and round 1 waits behind it,
  // so round 1 is taken on the edge after round 0 is released, which is where round 0's done
  // pulse starts. clk_cfg sees that pulse on one edge, so the take is on that edge or the one
  // before, and the trials assert the reset in each cycle from the one ending two edges before
  // the sighting to the one ending one edge after it. The committed set is cfg.hex, and the
  // staging registers hold cfg_staged.hex until the reset clears them. Round 1's records change
  // if the take copies the staging set, the reset values or any mix of them with the committed
  // set. The committed enable clears through a synchronized copy of the reset, two clk_cfg edges
  // after the reset at the earliest, so every trial must still take round 1.
  task automatic cfg_reset_take_trial(input bit calibrate, input int offset, inout int sighting_delay);
    int          commit_edge;
    int          reset_edge;
    logic [31:0] value;
    bit          read_done;
    for (int index = 0; index < cfg_count - 1; index++) begin
      reg_write(cfg_words[index][39:32], cfg_words[index][31:0], 4'hF);
    end
    take_on_commit(2 * TAPS_PER_ROUND, commit_edge);
    for (int index = 0; index < staged_cfg_count; index++) begin
      reg_write(staged_cfg_words[index][39:32], staged_cfg_words[index][31:0], 4'hF);
    end
    if (calibrate) begin
      wait (irq_rise_edge >= 0);
      sighting_delay = irq_rise_edge - 2 - commit_edge;
    end else begin
      reset_edge = commit_edge + sighting_delay + offset;
      wait_for_core_edge(reset_edge, "rst_cfg_n near the take");
    end
    if (!sender_done || $realtime - last_word_time < 50.0 * core_period_ns) begin
      fail("round 1 of the take case was not held when round 0 ended");
    end

    // A read presented during the reset must wait for the port to come out of it.
    if (!calibrate) begin
      #(DRIVE_DELAY_NS);
      rst_cfg_n = 1'b0;
      cfg_reset_time = $realtime;
      reset_register_shadow();
      read_done = 1'b0;
      fork
        begin
          axil_access(1'b1, 1'b0, 8'h00, 32'h0, 4'h0, 1'b1, ADDR_DETECT_THR, value);
          read_done = 1'b1;
        end
      join_none
      repeat (RESET_CYCLES) @(posedge clk_cfg);
      cfg_quarter();
      rst_cfg_n = 1'b1;
      cfg_release_time = $realtime;
      wait (read_done);
      if (value !== reset_value(ADDR_DETECT_THR)) begin
        fail($sformatf("DETECT_THR reads 0x%08h after rst_cfg_n, not its reset value", value));
      end
    end

    wait_for_records(30000);
    poll_register(ADDR_ROUND_COUNT, 32'hFFFF, 32'h2, 30000, "both rounds of the take case");
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_BUSY] || value[STATUS_HELD] || record_index != expect_count) begin
      fail($sformatf("STATUS reads 0x%08h with %0d of %0d records after the take case", value, record_index, expect_count));
    end
    if (calibrate) begin
      $display("Take case without reset: round 0's done seen %0d clk_core cycles after the commit, %0d records",
               sighting_delay, record_index);
    end else begin
      $display("rst_cfg_n in the cycle ending on %s: round 1 ran on the committed set, %0d records",
               edge_name(offset + 1), record_index);
    end
  endtask

  // After rst_cfg_n the committed enable is clear, so a round is held until enable is committed
  // again, and then taken.
  task automatic check_hold_until_commit();
    logic [31:0] status;
    fork
      send_words(0, TAPS_PER_ROUND);
    join_none
    poll_register(ADDR_STATUS, 32'h3, 32'h2, 8000, "a round held after rst_cfg_n");
    repeat (20) begin
      wait_core_cycles(100);
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_BUSY]) begin
        fail("the engine took a round after rst_cfg_n before enable was committed again");
      end
    end
    reg_expect(ADDR_ROUND_COUNT, 32'h2, "rounds while enable was not committed");
    write_case_config();
    poll_register(ADDR_ROUND_COUNT, 32'hFFFF, 32'h3, 8000, "the held round after enable was committed again");
  endtask

  task automatic test_cfg_reset_in_take();
    int sighting_delay;
    start_watchdog(2_000_000.0);
    load_take_case();
    ready_mode = READY_ALWAYS;
    sighting_delay = 0;
    cfg_reset_take_trial(1'b1, 0, sighting_delay);
    for (int offset = -3; offset <= 0; offset++) begin
      cfg_reset_take_trial(1'b0, offset, sighting_delay);
    end
    check_hold_until_commit();
  endtask

  // rst_core_n over the done pulse of an empty round. clk_cfg sees the pulse on one edge, and the
  // pulse's two cycles end on that edge and either the one before or the one after it, so the
  // trials assert the reset in each cycle from the one ending two edges before the sighting to the
  // one ending two edges after it. That covers the cycle before the pulse, its two cycles and the
  // cycle after, whichever clk_cfg phase the pulse has. EVENTS.done is cleared on the edge after
  // the sighting, where a second sighting of the same event would win over the clear. It must
  // then read 0: the event was counted once or lost, never twice, and the reset raised none.
  task automatic core_reset_event_trial(input bit calibrate, input int offset,
                                        inout int sighting_delay, inout int write_latency);
    int          commit_edge;
    int          sighting_edge;
    int          reset_edge;
    int          clear_edge;
    int          seen;
    string       outcome;
    logic [31:0] events;
    logic [31:0] unused;
    take_on_commit(TAPS_PER_ROUND, commit_edge);
    if (calibrate) begin
      write_latency = write_accept_edge - request_edge;
      wait (irq_rise_edge >= 0);
      sighting_delay = irq_rise_edge - 2 - commit_edge;
      wait_core_cycles(40);
      reg_expect(ADDR_EVENTS, 32'h1, "EVENTS after an empty round");
      reg_expect(ADDR_ROUND_COUNT, 32'h1, "ROUND_COUNT after an empty round");
      $display("Empty round: done seen %0d clk_core cycles after the commit", sighting_delay);
      return;
    end
    sighting_edge = commit_edge + sighting_delay;
    reset_edge = sighting_edge + offset;
    clear_edge = 0;
    fork
      begin
        wait_for_core_edge(reset_edge, "rst_core_n near the done pulse");
        #(DRIVE_DELAY_NS);
        rst_core_n = 1'b0;
        core_reset_time = $realtime;
        repeat (RESET_CYCLES) @(posedge clk_core);
        cfg_quarter();
        rst_core_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        wait_for_core_edge(sighting_edge + 1 - write_latency, "the clear of EVENTS");
        axil_access(1'b0, 1'b1, ADDR_EVENTS, 32'h1, 4'hF, 1'b0, 8'h00, unused);
        clear_edge = write_accept_edge;
      end
    join
    if (clear_edge != sighting_edge + 2) begin
      fail($sformatf("the clear of EVENTS.done took effect %0d clk_core edges after the sighting, not 2",
                     clear_edge - sighting_edge));
    end
    repeat (40) @(posedge clk_cfg);
    seen = irq_high_samples;
    reg_read(ADDR_EVENTS, events);
    if (events[1:0] != 2'b00 || seen > 1) begin
      fail($sformatf("rst_core_n in the cycle ending on %s: EVENTS reads 0x%0h after the clear, irq was high for %0d clk_cfg cycles",
                     edge_name(offset + 1), events, seen));
    end
    if (offset >= 0 && seen != 1) begin
      fail($sformatf("rst_core_n after the sighting of a done event lost it (irq high for %0d clk_cfg cycles)", seen));
    end
    reg_expect(ADDR_ROUND_COUNT, 32'h0, "ROUND_COUNT after rst_core_n at the done pulse");
    outcome = seen == 1 ? "counted once" : "lost";
    $display("rst_core_n in the cycle ending on %s: done %s", edge_name(offset + 1), outcome);
  endtask

  task automatic test_core_reset_on_event();
    int sighting_delay;
    int write_latency;
    start_watchdog(1_500_000.0);
    load_zero_round();
    sighting_delay = 0;
    write_latency = 0;
    core_reset_event_trial(1'b1, 0, sighting_delay, write_latency);
    for (int offset = -3; offset <= 1; offset++) begin
      core_reset_event_trial(1'b0, offset, sighting_delay, write_latency);
    end
  endtask

  // rst_cfg_n around a commit
  // rst_cfg_n asserted a little after the given clk_core edge, noting whether awready was high
  task automatic cfg_reset_after_edge(input int edge_number, input string what, output bit awready_seen);
    wait_for_core_edge(edge_number, what);
    #(DRIVE_DELAY_NS);
    awready_seen = s_axil_awready === 1'b1;
    rst_cfg_n = 1'b0;
    cfg_reset_time = $realtime;
    reset_register_shadow();
  endtask

  // Round 1 of the take case is held with the engine idle and cfg.hex staged. cfg_staged.hex is
  // committed with enable clear, and the empty round 0 has run on it.
  task automatic hold_round_for_commit(output int write_latency);
    pulse_core_reset();
    record_index = 0;
    for (int index = 0; index < staged_cfg_count; index++) begin
      reg_write(staged_cfg_words[index][39:32], staged_cfg_words[index][31:0], 4'hF);
    end
    reg_write(ADDR_CTRL, 32'h2, 4'hF);
    reg_write(ADDR_EVENTS, 32'h3, 4'hF);
    fork
      send_words(0, 2 * TAPS_PER_ROUND);
    join_none
    poll_register(ADDR_STATUS, 32'h3, 32'h2, 8000, "the empty round held before enable is committed");
    reg_write(ADDR_CTRL, 32'h3, 4'hF);
    reg_write(ADDR_CTRL, 32'h2, 4'hF);
    for (int index = 0; index < cfg_count - 1; index++) begin
      reg_write(cfg_words[index][39:32], cfg_words[index][31:0], 4'hF);
    end
    write_latency = write_accept_edge - request_edge;
    poll_register(ADDR_ROUND_COUNT, 32'hFFFF, 32'h1, 8000, "the empty round before the commit");
    wait_for_sender();
    poll_register(ADDR_STATUS, 32'h3, 32'h2, 8000, "round 1 held with the engine idle");
  endtask

  // A round held after rst_cfg_n must stay held until enable is committed again.
  task automatic expect_round_held(input string what);
    logic [31:0] status;
    poll_register(ADDR_STATUS, 32'h3, 32'h2, 12000, what);
    repeat (10) begin
      wait_core_cycles(100);
      reg_read(ADDR_STATUS, status);
      if (status[1:0] != 2'b10) begin
        fail($sformatf("%s: STATUS reads 0x%08h before enable was committed again", what, status));
      end
    end
  endtask

  // One trial: the commit of cfg.hex with enable, and rst_cfg_n a little after clk_core edge
  // commit + offset. The master resets with the port, so it withdraws a write not yet answered.
  // The port clears its write channel on the second or third clk_cfg edge after the reset falls,
  // so a write that it had answered (awready high) when the reset fell must still commit whole,
  // and the held round is then taken on cfg.hex before the committed enable clears. A write
  // withdrawn before the answer commits nothing, and the round stays held.
  task automatic cfg_reset_commit_trial(input int offset, output bit taken);
    int          write_latency;
    int          commit_edge;
    bit          answered;
    bit          handshake;
    bit          reset_done;
    logic [31:0] status;
    string       when;
    string       outcome;
    hold_round_for_commit(write_latency);
    last_record_time = $realtime;
    when = $sformatf("rst_cfg_n after clk_core edge %s%0d of the commit", offset < 0 ? "-" : "+",
                     offset < 0 ? -offset : offset);

    after_cfg_edge();
    commit_edge = core_edge + write_latency;
    s_axil_awaddr <= ADDR_CTRL;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= 32'h3;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    handshake = 1'b0;
    reset_done = 1'b0;
    fork
      begin
        cfg_reset_after_edge(commit_edge + offset, when, answered);
        answered = answered || handshake;
        if (!handshake) begin
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid <= 1'b0;
        end
        reset_done = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk_cfg);
        cfg_quarter();
        rst_cfg_n = 1'b1;
        cfg_release_time = $realtime;
      end
      begin
        while (!handshake && !reset_done) begin
          cfg_sample();
          handshake = !reset_done && s_axil_awready === 1'b1;
          after_cfg_edge();
        end
        if (handshake) begin
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid <= 1'b0;
          if (core_edge != commit_edge) begin
            fail($sformatf("the CTRL write was answered on clk_core edge %0d, not %0d as the staging writes",
                           core_edge, commit_edge));
          end
        end
      end
    join

    repeat (8) @(posedge clk_cfg);
    reg_read(ADDR_STATUS, status);
    taken = status[STATUS_BUSY];
    if (answered && !taken) begin
      fail($sformatf("%s: the port had answered the commit, but no round was taken (STATUS 0x%08h)", when, status));
    end
    if (!answered && (taken || !status[STATUS_HELD])) begin
      fail($sformatf("%s: the commit was withdrawn unanswered, but STATUS reads 0x%08h", when, status));
    end

    // A round that was not taken waits for the next commit of enable, and a round sent after the
    // take waits as well.
    if (!taken) begin
      expect_round_held({when, ", round 1"});
      write_case_config();
    end else begin
      fork
        send_words(0, TAPS_PER_ROUND);
      join_none
    end
    poll_register(ADDR_ROUND_COUNT, 32'hFFFF, 32'h2, 30000, {when, ", round 1"});
    wait_core_cycles(200);
    if (record_index != expect_count) begin
      fail($sformatf("%s: round 1 gave %0d records, not the %0d of cfg.hex", when, record_index, expect_count));
    end
    if (taken) begin
      wait_for_sender();
      expect_round_held({when, ", a round sent after the take"});
      reg_expect(ADDR_ROUND_COUNT, 32'h2, {when, ", rounds while enable was not committed"});
    end
    outcome = taken ? "committed, round 1 taken on the new set, the next round held"
                    : "withdrawn, round 1 held until enable was committed again";
    $display("%s: %s", when, outcome);
  endtask

  // The sweep starts in the cycle before the port answers the write and ends a clk_cfg cycle
  // after the commit edge.
  task automatic test_cfg_reset_at_commit();
    bit taken;
    int taken_count;
    start_watchdog(4_000_000.0);
    load_take_case();
    ready_mode = READY_ALWAYS;
    taken_count = 0;
    for (int offset = -3; offset <= 2; offset++) begin
      cfg_reset_commit_trial(offset, taken);
      taken_count += taken;
    end
    if (taken_count == 0 || taken_count == 6) begin
      fail($sformatf("rst_cfg_n around the commit: %0d of 6 trials took the round", taken_count));
    end
  endtask

  // rst_rx_n around the last tap
  // The ingest takes a tap three clk_core edges after the first edge that follows its write into
  // the CIR FIFO: two for the write pointer's synchronizer and one for the FIFO's output register.
  localparam int INGEST_TAP_EDGES = 3;

  int round_zero_records = 0;

  // One trial: round 0 of the rst_rx case on a fresh engine with enable committed, and rst_rx_n a
  // little after clk_core edge offset, counted from the one on which the ingest takes the last
  // tap. The round must be dropped and counted once, or taken with all its records.
  task automatic rx_reset_last_tap_trial(input int offset, output bit dropped);
    int          accept_edge;
    logic [31:0] drops;
    logic [31:0] rounds;
    logic [31:0] events;
    logic [31:0] status;
    string       when;
    string       outcome;
    pulse_core_reset();
    record_index = 0;
    expect_count = round_zero_records;
    last_record_time = $realtime;
    reg_write(ADDR_EVENTS, 32'h3, 4'hF);
    when = $sformatf("rst_rx_n after clk_core edge %s%0d of the last tap's take", offset < 0 ? "-" : "+",
                     offset < 0 ? -offset : offset);

    last_tap_time = 0;
    last_tap_edge = -1;
    last_tap_watch = 1'b1;
    fork
      send_words(0, TAPS_PER_ROUND);
    join_none
    wait (last_tap_edge >= 0);
    last_tap_watch = 1'b0;
    accept_edge = last_tap_edge + INGEST_TAP_EDGES;
    wait_for_core_edge(accept_edge + offset, when);
    #(DRIVE_DELAY_NS);
    if (!sender_done) begin
      fail($sformatf("%s: the last tap was still being sent", when));
    end
    rst_rx_n = 1'b0;
    rx_reset_time = $realtime;
    repeat (RESET_CYCLES) @(posedge clk_rx);
    @(negedge clk_rx);
    rst_rx_n = 1'b1;

    repeat (20) @(posedge clk_cfg);
    reg_read(ADDR_DROP_COUNT, drops);
    reg_read(ADDR_ROUND_COUNT, rounds);
    reg_read(ADDR_EVENTS, events);
    reg_read(ADDR_STATUS, status);
    dropped = drops == 1;
    if (drops > 1) begin
      fail($sformatf("%s: DROP_COUNT reads %0d for one round", when, drops));
    end
    if (dropped) begin
      if (events[1:0] != 2'b10 || rounds != 0 || status[1:0] != 2'b00) begin
        fail($sformatf("%s: the round was counted as dropped, but EVENTS reads 0x%0h, ROUND_COUNT %0d and STATUS 0x%0h",
                       when, events, rounds, status));
      end
      wait_core_cycles(1500);
      reg_read(ADDR_STATUS, status);
      if (status[1:0] != 2'b00 || record_index != 0) begin
        fail($sformatf("%s: the engine took a dropped round (STATUS 0x%0h, %0d records)", when, status, record_index));
      end
      reg_expect(ADDR_ROUND_COUNT, 32'h0, {when, ", rounds after a drop"});
    end else begin
      if (events[EVENT_DROPPED] || !status[STATUS_BUSY]) begin
        fail($sformatf("%s: the round was neither counted as dropped nor taken (EVENTS 0x%0h, STATUS 0x%0h)",
                       when, events, status));
      end
      poll_register(ADDR_ROUND_COUNT, 32'hFFFF, 32'h1, 30000, {when, ", the round"});
      wait_core_cycles(200);
      if (record_index != expect_count) begin
        fail($sformatf("%s: the round gave %0d records, not %0d", when, record_index, expect_count));
      end
      reg_expect(ADDR_DROP_COUNT, 32'h0, {when, ", drops after the take"});
    end
    outcome = dropped ? "dropped and counted once" : "taken, records match the model";
    $display("%s: %s", when, outcome);
  endtask

  // The sweep runs from three edges before the take of the last tap to four after it, past the
  // three-cycle wait. The outcome may change once, from dropped to taken, and a reset that came
  // after the take must still have dropped the round at least once.
  task automatic test_rx_reset_at_last_tap();
    bit dropped;
    int first_taken;
    int late_drops;
    start_watchdog(3_000_000.0);
    reset_domain = DOMAIN_NONE;
    ready_mode = READY_ALWAYS;
    round_zero_records = 0;
    while (round_zero_records < expect_count && expect_records[round_zero_records][51:48] == 4'd0) begin
      round_zero_records++;
    end
    if (round_zero_records == 0 || stream_words[TAPS_PER_ROUND - 1][32] !== 1'b1) begin
      fail("tests/cases/rst_rx does not start with a whole round that gives records");
    end
    first_taken = 1000;
    late_drops = 0;
    for (int offset = -3; offset <= 4; offset++) begin
      rx_reset_last_tap_trial(offset, dropped);
      if (dropped && first_taken < offset) begin
        fail($sformatf("rst_rx_n %0d edges after the last tap's take dropped the round, but at %0d edges it was taken",
                       offset, first_taken));
      end
      if (!dropped && first_taken > offset) first_taken = offset;
      if (dropped && offset >= 0) late_drops++;
    end
    if (first_taken == 1000 || first_taken == -3) begin
      fail("the outcome of rst_rx_n around the last tap did not change along the sweep");
    end
    if (late_drops == 0) begin
      fail("no rst_rx_n after the ingest took a round's last tap dropped the round");
    end
    $display("rst_rx_n around the last tap: dropped up to edge %0d after the take, taken from edge %0d",
             first_taken - 1, first_taken);
  endtask

  // pass-through run
  task automatic wait_raw_beats(input int count);
    int limit;
    limit = raw_beats_out + count;
    while (raw_beats_out < limit) begin
      @(posedge clk_fab);
    end
  endtask

  task automatic test_passthrough();
    start_watchdog(2_000_000.0);
    raw_source_on = 1'b1;
    raw_sink_on = 1'b1;

    // random stalls on both sides
    raw_idle_percent = 30;
    raw_stall_percent = 30;
    wait_raw_beats(1500);
    raw_idle_percent = 5;
    raw_stall_percent = 60;
    wait_raw_beats(500);
    raw_idle_percent = 60;
    raw_stall_percent = 5;
    wait_raw_beats(500);

    // full rate
    raw_idle_percent = 0;
    raw_stall_percent = 0;
    repeat (8) @(posedge clk_fab);
    raw_full_rate_check = 1'b1;
    repeat (400) @(posedge clk_fab);
    raw_full_rate_check = 1'b0;

    // resets in mid-traffic
    raw_idle_percent = 20;
    raw_stall_percent = 40;
    for (int pulse = 0; pulse < 4; pulse++) begin
      repeat ($urandom_range(40, 300)) @(posedge clk_fab);
      pulse_fab_reset();
      wait_raw_beats(50);
    end

    // drain
    raw_source_on = 1'b0;
    raw_stall_percent = 20;
    repeat (200) @(posedge clk_fab);
    if (raw_expected.size() != 0 || m_raw_tvalid !== 1'b0) begin
      fail($sformatf("%0d pass-through beats are still inside after the drain", raw_expected.size()));
    end
    if (raw_probes < 10) begin
      fail($sformatf("only %0d beats went into an empty pass-through", raw_probes));
    end
    $display("Pass-through: %0d beats in, %0d out, %0d lost to resets, %0d latency probes, %0d full-rate samples",
             raw_beats_in, raw_beats_out, raw_beats_lost, raw_probes, raw_full_rate_samples);
  endtask

  // run
  task automatic configure_run();
    case (test_name)
      "workload": begin
        ready_mode = READY_ALWAYS;
        raw_idle_percent = 0;
        raw_stall_percent = 0;
      end
      "fast": begin
        ready_mode = READY_ALWAYS;
      end
      "backpressure": begin
        ready_mode = READY_STRETCHES;
        fill_hold_cycles = FILL_HOLD_CYCLES;
        cir_gap_percent = 5;
      end
      "rst_core": begin
        ready_mode = READY_ALWAYS;
        cir_gap_percent = 5;
      end
      default: begin
        ready_mode = READY_RANDOM;
        cir_gap_percent = 5;
      end
    endcase
  endtask

  // Back-pressure lasts until eight records before the last round, so that round's figures
  // are taken with m_res_tready high.
  task automatic set_backpressure_end();
    logic [3:0] last_round;
    last_round = expect_records[expect_count - 1][51:48];
    backpressure_until = expect_count;
    for (int index = expect_count - 1; index >= 0; index--) begin
      if (expect_records[index][51:48] == last_round) begin
        backpressure_until = index;
      end
    end
    backpressure_until = backpressure_until > 8 ? backpressure_until - 8 : 0;
  endtask

  initial begin
    real rx_offset_ns;
    real fab_offset_ns;
    $timeformat(-9, 3, " ns", 1);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));
    rx_offset_ns = $urandom_range(0, 15000) / 1000.0;
    fab_offset_ns = $urandom_range(0, 19000) / 1000.0;
    $display("Run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period_ns);
    reset_register_shadow();
    configure_run();

    fork
      run_core_clocks();
      run_rx_clock(rx_offset_ns);
      run_fab_clock(fab_offset_ns);
      raw_source();
      raw_sink();
    join_none

    // reset every domain, then release each at a falling edge of its own clock
    repeat (12) @(posedge clk_core);
    checks_on = 1'b1;
    @(negedge clk_rx);
    rst_rx_n = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    cfg_quarter();
    rst_cfg_n = 1'b1;
    cfg_release_time = $realtime;
    cfg_quarter();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    repeat (8) @(posedge clk_cfg);

    case (test_name)
      "regs": begin
        test_regs();
        report_figures(1'b0);
      end
      "passthrough": begin
        test_passthrough();
        report_figures(1'b0);
      end
      "config": begin
        raw_source_on = 1'b1;
        raw_sink_on = 1'b1;
        load_config_case();
        start_watchdog(4_000_000.0);
        test_update_across_take();
        report_figures(1'b0);
        test_commit_on_take();
      end
      "workload", "review", "framing", "fast", "backpressure",
      "rst_rx", "rst_core", "rst_cfg", "rst_fab": begin
        raw_source_on = 1'b1;
        raw_sink_on = 1'b1;
        load_case(test_name);
        if (test_name == "backpressure") begin
          set_backpressure_end();
        end
        run_case();
        report_figures(test_name == "workload");
        if (test_name == "fast" && cir_stall_samples == 0) begin
          fail("s_cir_tready never fell although rounds came faster than they were processed");
        end
        if (test_name == "backpressure" && result_stall_samples < 5000) begin
          fail($sformatf("m_res_tready held records back for only %0d cycles", result_stall_samples));
        end
        if (reset_domain != DOMAIN_NONE) begin
          quiet_reset_check(reset_domain);
        end
        if (test_name == "rst_rx") begin
          test_rx_reset_at_last_tap();
        end
        if (test_name == "rst_cfg") begin
          test_cfg_reset_in_take();
          test_cfg_reset_at_commit();
        end
        if (test_name == "rst_core") begin
          test_core_reset_on_event();
        end
      end
      default: fail($sformatf("no run is named %s", test_name));
    endcase

    $display("Run %s: %0d records checked, %0d pass-through beats, %0d CIR stall samples, %0d record stall samples",
             test_name, records_checked, raw_beats_out, cir_stall_samples, result_stall_samples);
    $display("BENCH PASS");
    $finish;
  end

endmodule
