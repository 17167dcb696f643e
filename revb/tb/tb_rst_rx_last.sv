// rst_rx_n on the clock edges around a round's last tap, and what the registers say of the round
`timescale 1ns/1ps
module tb_rst_rx_last;

  localparam int TAPS = 2048;
  localparam int CFG_MAX = 256;
  localparam int STREAM_MAX = 8192;
  localparam int RECORD_MAX = 2048;
  localparam real CORE_PERIOD = 13.333;
  localparam real RX_PERIOD = 16.026;
  localparam real RX_PHASE = 3.9;
  localparam real FAB_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int RESET_CYCLES = 5;
  localparam int SETTLE_CFG_CYCLES = 40;
  localparam int DROP_WAIT_CYCLES = 1500;
  localparam int ROUND_LIMIT_CYCLES = 30000;
  localparam real WATCHDOG_NS = 4_000_000.0;

  // The ingest takes a tap on the fourth clk_core edge after the clk_rx edge that wrote it: two
  // edges for the write pointer's synchronizer, one for the FIFO's output register, then the take.
  localparam int INGEST_TAKE_EDGE = 4;

  // registers
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_EVENTS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h50;
  localparam logic [7:0] ADDR_ROUND_COUNT = 8'h54;
  localparam logic [7:0] ADDR_ID = 8'h60;
  localparam logic [31:0] BLOCK_ID = 32'h5252_4501;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_HELD = 1;
  localparam int EVENT_DONE = 0;
  localparam int EVENT_DROPPED = 1;

  // where rst_rx_n falls, and how it meets the chosen edge
  localparam int AT_NONE = 0;
  localparam int AT_PORT = 1;
  localparam int AT_INGEST = 2;
  localparam int ON_EDGE = 0;
  localparam int BEFORE_EDGE = 1;
  localparam int SPLIT_EDGE = 2;
  localparam int PORT_NO_RESET = 2;
  localparam real LEAD = 0.001;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_fab_n = 1'b0;

  // CIR input
  logic [31:0] s_cir_tdata = '0;
  logic        s_cir_tlast = 1'b0;
  logic        s_cir_tvalid = 1'b0;
  logic        s_cir_tready;

  // results
  logic [63:0] m_res_tdata;
  logic        m_res_tvalid;
  logic        m_res_tready = 1'b1;

  // registers
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        irq;

  // pass-through, idle
  logic [127:0] s_raw_tdata = '0;
  logic         s_raw_tlast = 1'b0;
  logic         s_raw_tvalid = 1'b0;
  logic         s_raw_tready;
  logic [127:0] m_raw_tdata;
  logic         m_raw_tlast;
  logic         m_raw_tvalid;
  logic         m_raw_tready = 1'b0;

  // test
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  beas_rre dut (.*);

  // clk_cfg toggles with each clk_core rise, so the two share their rising edges
  initial begin
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(RX_PHASE);
    forever begin
      clk_rx = 1'b1;
      #(RX_PERIOD / 2.0);
      clk_rx = 1'b0;
      #(RX_PERIOD / 2.0);
    end
  end

  initial begin
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  // last rise and period of each clock, to place a reset just before the next rise
  realtime core_rise = 0;
  realtime core_period_seen = 0;
  realtime rx_rise = 0;
  realtime rx_period_seen = 0;

  always @(posedge clk_core) begin
    core_period_seen = $realtime - core_rise;
    core_rise = $realtime;
  end

  always @(posedge clk_rx) begin
    rx_period_seen = $realtime - rx_rise;
    rx_rise = $realtime;
  end

  // case files
  string       case_dir = "eco/cases/rst_rx/";
  logic [31:0] meta [0:7];
  logic [39:0] cfg_words [0:CFG_MAX-1];
  logic [35:0] stream_words [0:STREAM_MAX-1];
  logic [63:0] expect_words [0:RECORD_MAX-1];
  int          cfg_count = 0;
  int          round_records = 0;

  // verdict; a fault in the round without a reset voids the others
  string bench_fault = "";
  string fault = "";
  bit    missed = 1'b0;

  task automatic stop_with(input string reason);
    $display("rst_rx_last: FAIL %s (at %0t)", reason, $realtime);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    stop_with("the run did not end within its time limit");
  end

  task automatic load_case();
    void'($value$plusargs("case=%s", case_dir));
    for (int index = 0; index < 8; index++) meta[index] = '1;
    for (int index = 0; index < CFG_MAX; index++) cfg_words[index] = '1;
    for (int index = 0; index < STREAM_MAX; index++) stream_words[index] = '1;
    for (int index = 0; index < RECORD_MAX; index++) expect_words[index] = '1;
    $readmemh({case_dir, "meta.hex"}, meta);
    $readmemh({case_dir, "cfg.hex"}, cfg_words);
    $readmemh({case_dir, "stream.hex"}, stream_words);
    $readmemh({case_dir, "expect.hex"}, expect_words);
    cfg_count = meta[0];
    if ($isunknown(meta[0]) || cfg_count < 1 || cfg_count >= CFG_MAX
        || cfg_words[cfg_count - 1] !== {ADDR_CTRL, 32'h0000_0003}) begin
      stop_with({case_dir, " holds no configuration that ends with a commit of enable"});
    end
    for (int index = 0; index < TAPS; index++) begin
      if ($isunknown(stream_words[index]) || stream_words[index][32] !== (index == TAPS - 1)) begin
        stop_with({case_dir, " does not begin with a whole round of 2,048 taps"});
      end
    end

    // the first round's records carry round number 0
    while (round_records < RECORD_MAX && expect_words[round_records] !== '1
           && expect_words[round_records][51:48] == 4'd0) begin
      round_records++;
    end
    if (round_records == 0) begin
      stop_with({case_dir, " has no records for its first round"});
    end
  endtask

  // AXI4-Lite, requests driven after a clk_cfg rise and handshakes seen at its fall
  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do @(negedge clk_cfg); while (s_axil_awready !== 1'b1);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do @(negedge clk_cfg); while (s_axil_bvalid !== 1'b1);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(negedge clk_cfg); while (s_axil_arready !== 1'b1);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b0;
    do @(negedge clk_cfg); while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
  endtask

  // records, seen at the clk_core fall before the edge that takes them
  logic [63:0] records [0:RECORD_MAX-1];
  int          record_count = 0;

  always @(negedge clk_core) begin
    if (rst_core_n && m_res_tvalid === 1'b1 && m_res_tready) begin
      if (record_count < RECORD_MAX) records[record_count] = m_res_tdata;
      record_count++;
    end
  end

  // clk_core edges after the clk_rx edge that wrote the last tap, and the one that took it
  realtime last_tap_time = 0;
  int      edges_after_last_tap = 0;
  int      ingest_take_edge = -1;

  always @(posedge clk_core) begin
    if (last_tap_time > 0 && $realtime > last_tap_time) edges_after_last_tap++;
  end

  always @(negedge clk_core) begin
    if (last_tap_time > 0 && ingest_take_edge < 0 && dut.u_ingest.accept === 1'b1) begin
      ingest_take_edge = edges_after_last_tap + 1;
    end
  end

  // what the port or the ingest held just before the edge that met rst_rx_n
  string   edge_facts = "";
  realtime reset_time = 0;
  realtime lead_seen = 0;

  task automatic note_port(input string edge_name, input int tap);
    edge_facts = $sformatf("clk_rx edge %s: tvalid=%b tready=%b tlast=%b", edge_name, s_cir_tvalid, s_cir_tready,
                           s_cir_tlast);
    if (s_cir_tvalid) edge_facts = {edge_facts, $sformatf(", tap %0d presented", tap)};
  endtask

  task automatic note_ingest(input int edge_number);
    edge_facts = $sformatf({"clk_core edge %0d after the last tap's clk_rx edge: ",
                            "tap_valid=%b tap_ready=%b tlast=%b tap_index=%0d accept=%b accept_wait=%b"},
                           edge_number, dut.u_ingest.tap_valid, dut.u_ingest.tap_ready, dut.u_ingest.tap_last,
                           dut.u_ingest.tap_index, dut.u_ingest.accept, dut.u_ingest.accept_wait);
  endtask

  // The round, one tap a clk_rx cycle. With port_offset -1, 0 or 1, rst_rx_n meets the clk_rx
  // edge that takes tap 2,046, the one that takes tap 2,047, or the one after, and the stream
  // stops there, as the radio's would.
  task automatic send_round(input int port_offset, input int timing);
    bit taking;
    @(posedge clk_rx);
    #(DRIVE_DELAY);
    for (int tap = 0; tap < TAPS; tap++) begin
      s_cir_tdata = stream_words[tap][31:0];
      s_cir_tlast = stream_words[tap][32];
      s_cir_tvalid = 1'b1;
      do begin
        @(negedge clk_rx);
        taking = s_cir_tready === 1'b1;
        if (taking && port_offset <= 0 && tap == TAPS - 1 + port_offset) begin
          note_port(port_offset < 0 ? "before the last tap's take"
                    : timing == BEFORE_EDGE ? "that would take the last tap" : "that takes the last tap", tap);
          rx_reset_at_rise(timing);
          #(DRIVE_DELAY);
          s_cir_tvalid = 1'b0;
          s_cir_tlast = 1'b0;
          return;
        end
        @(posedge clk_rx);
      end while (!taking);
      if (tap == TAPS - 1) last_tap_time = $realtime;
      #(DRIVE_DELAY);
    end
    s_cir_tvalid = 1'b0;
    s_cir_tlast = 1'b0;

    if (port_offset == 1) begin
      @(negedge clk_rx);
      note_port("after the last tap's take", TAPS);
      rx_reset_at_rise(timing);
    end
  endtask

  // Called at a clk_rx fall, returns at the next rise. Set in the same step as the rise, the reset
  // still lets the flops on that rise sample the state before it, because it reaches them only
  // through the outputs of the FIFO's reset synchronizers. LEAD before the rise gives the other order.
  task automatic rx_reset_at_rise(input int timing);
    if (timing == BEFORE_EDGE) begin
      #(rx_rise + rx_period_seen - $realtime - LEAD);
      rst_rx_n = 1'b0;
      reset_time = $realtime;
      @(posedge clk_rx);
      lead_seen = $realtime - reset_time;
      edge_facts = {edge_facts, $sformatf(", tready=%b at the edge", s_cir_tready)};
    end else begin
      @(posedge clk_rx);
      rst_rx_n = 1'b0;
      reset_time = $realtime;
    end
  endtask

  // rst_rx_n at a clk_core edge counted from the last tap's clk_rx edge, placed as above. Forcing
  // accept_wait clear after the take stands for a split view of that edge, in which the tap count
  // took the tap and the wait did not.
  task automatic reset_on_ingest_edge(input int offset, input int timing);
    int edge_count;
    wait (last_tap_time > 0);
    edge_count = 0;
    while (edge_count < INGEST_TAKE_EDGE + offset - 1) begin
      @(posedge clk_core);
      if ($realtime > last_tap_time) edge_count++;
    end
    @(negedge clk_core);
    note_ingest(edge_count + 1);
    if (timing == BEFORE_EDGE) begin
      #(core_rise + core_period_seen - $realtime - LEAD);
      rst_rx_n = 1'b0;
      reset_time = $realtime;
      @(posedge clk_core);
      lead_seen = $realtime - reset_time;
      edge_facts = {edge_facts, $sformatf(", tap_valid=%b at the edge", dut.u_ingest.tap_valid)};
    end else begin
      @(posedge clk_core);
      rst_rx_n = 1'b0;
      reset_time = $realtime;
    end
    if (timing == SPLIT_EDGE) begin
      #(LEAD);
      force dut.u_ingest.accept_wait = 3'b000;
      @(negedge clk_core);
      release dut.u_ingest.accept_wait;
    end
  endtask

  task automatic pulse_core_reset();
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
  endtask

  // one case, on an engine fresh from rst_core_n with DROP_COUNT and EVENTS clear
  task automatic run_case(input string name, input int place, input int offset, input int timing);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] drops;
    logic [31:0] rounds;
    logic        irq_seen;
    bit          processed;
    bit          counted;
    bit          whole;
    bit          forced;
    int          mismatches;
    string       problem;
    string       line;

    forced = timing == SPLIT_EDGE;
    pulse_core_reset();
    register_write(ADDR_EVENTS, 32'h3);
    record_count = 0;
    last_tap_time = 0;
    edges_after_last_tap = 0;
    ingest_take_edge = -1;
    edge_facts = "no reset";
    reset_time = 0;
    lead_seen = 0;

    fork
      send_round(place == AT_PORT ? offset : PORT_NO_RESET, timing);
      if (place == AT_INGEST) reset_on_ingest_edge(offset, timing);
    join

    if (place != AT_NONE) begin
      repeat (RESET_CYCLES) @(posedge clk_rx);
      @(negedge clk_rx);
      rst_rx_n = 1'b1;
    end

    // A taken round shows as busy by now. Otherwise give it time to appear anyway.
    repeat (SETTLE_CFG_CYCLES) @(posedge clk_cfg);
    register_read(ADDR_STATUS, status);
    if (status[STATUS_BUSY] || record_count > 0) begin
      for (int waited = 0; waited < ROUND_LIMIT_CYCLES; waited += 256) begin
        register_read(ADDR_ROUND_COUNT, rounds);
        if (rounds != 0) break;
        repeat (256) @(posedge clk_core);
      end
      repeat (200) @(posedge clk_core);
    end else begin
      repeat (DROP_WAIT_CYCLES) @(posedge clk_core);
    end

    register_read(ADDR_STATUS, status);
    register_read(ADDR_EVENTS, events);
    register_read(ADDR_DROP_COUNT, drops);
    register_read(ADDR_ROUND_COUNT, rounds);
    @(negedge clk_cfg);
    irq_seen = irq;

    mismatches = 0;
    for (int index = 0; index < round_records && index < record_count; index++) begin
      if (records[index] !== expect_words[index]) mismatches++;
    end
    processed = rounds != 0 || record_count != 0 || status[STATUS_BUSY] || status[STATUS_HELD];
    counted = drops != 0;
    whole = rounds == 1 && record_count == round_records && mismatches == 0 && events[EVENT_DONE];

    // checks of the case
    problem = "";
    if (processed && counted) begin
      problem = "the round was both processed and counted as dropped";
    end else if (processed && !whole) begin
      problem = $sformatf("the round was processed but not whole (%0d mismatching records, ROUND_COUNT %0d, STATUS 0x%0h)",
                          mismatches, rounds, status);
    end else if (drops > 1) begin
      problem = $sformatf("one round counted %0d times", drops);
    end else if (counted && (!events[EVENT_DROPPED] || irq_seen !== 1'b1)) begin
      problem = "DROP_COUNT counted the round but EVENTS.dropped or irq did not follow";
    end else if (place == AT_NONE && !processed) begin
      problem = "the round without a reset was not processed";
    end else if (place == AT_NONE && ingest_take_edge != INGEST_TAKE_EDGE) begin
      problem = $sformatf("the ingest took the last tap on clk_core edge %0d after its write, not %0d",
                          ingest_take_edge, INGEST_TAKE_EDGE);
    end else if (timing == BEFORE_EDGE && (lead_seen < LEAD / 2.0 || lead_seen > 1.5 * LEAD)) begin
      problem = $sformatf("rst_rx_n fell %0.4f ns before the edge, not %0.4f ns", lead_seen, LEAD);
    end else if (place == AT_INGEST && offset >= 0 && !forced && ingest_take_edge != INGEST_TAKE_EDGE) begin
      problem = $sformatf("the ingest took the last tap on clk_core edge %0d, not on edge %0d",
                          ingest_take_edge, INGEST_TAKE_EDGE);
    end

    line = $sformatf("rst_rx_last: %s: round processed=%0d, counted as dropped=%0d, DROP_COUNT=%0d, EVENTS.dropped=%0d, irq=%b, ROUND_COUNT=%0d, records %0d of %0d",
                     name, processed, counted, drops, events[EVENT_DROPPED], irq_seen, rounds, record_count, round_records);
    if (mismatches > 0) line = {line, $sformatf(" (%0d differ)", mismatches)};
    if (place != AT_NONE) begin
      line = {line, $sformatf("; rst_rx_n fell at %0.3f ns, %s the %s", reset_time,
                              timing == BEFORE_EDGE ? $sformatf("%0d ps before", int'(LEAD * 1000.0)) : "on",
                              edge_facts)};
    end
    if (forced) begin
      line = {line, "; accept_wait forced clear after the edge, outside the verdict"};
    end else if (problem != "") begin
      line = {line, "; ", problem};
      if (place == AT_NONE) bench_fault = {name, ": ", problem};
      else if (fault == "") fault = {name, ": ", problem};
    end else if (!processed && !counted) begin
      line = {line, "; dropped and not counted"};
      missed = 1'b1;
    end
    $display("%s", line);
  endtask

  initial begin
    logic [31:0] id;
    load_case();

    // resets released at falling edges
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_rx);
    rst_rx_n = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    repeat (8) @(posedge clk_cfg);

    // configuration, drop interrupt on
    register_read(ADDR_ID, id);
    if (id !== BLOCK_ID) stop_with($sformatf("ID reads 0x%08h", id));
    register_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_DROPPED);
    for (int index = 0; index < cfg_count; index++) begin
      register_write(cfg_words[index][39:32], cfg_words[index][31:0]);
    end

    run_case("reference", AT_NONE, 0, ON_EDGE);
    run_case("port_take-1", AT_PORT, -1, ON_EDGE);
    run_case("port_take-1ps", AT_PORT, 0, BEFORE_EDGE);
    run_case("port_take", AT_PORT, 0, ON_EDGE);
    run_case("port_take+1", AT_PORT, 1, ON_EDGE);
    run_case("ingest_take-1", AT_INGEST, -1, ON_EDGE);
    run_case("ingest_take-1ps", AT_INGEST, 0, BEFORE_EDGE);
    run_case("ingest_take", AT_INGEST, 0, ON_EDGE);
    run_case("ingest_take+1", AT_INGEST, 1, ON_EDGE);
    run_case("ingest_take_split", AT_INGEST, 0, SPLIT_EDGE);

    if (bench_fault != "") begin
      $display("rst_rx_last: FAIL %s", bench_fault);
    end else if (missed) begin
      $display("rst_rx_last: MISS dropped and not counted");
    end else if (fault != "") begin
      $display("rst_rx_last: FAIL %s", fault);
    end else begin
      $display("rst_rx_last: PASS");
    end
    $finish;
  end

endmodule
