// EDGE_FRAC across rst_core_n and rst_cfg_n, and the further flag against the timestamp jobs
`timescale 1ns/1ps
module tb_survivors;

  localparam int TAPS = 2048;
  localparam int CFG_MAX = 64;
  localparam int ROUND_RECORDS_MAX = 48;
  localparam int ROUNDS = 4;
  localparam int RECORD_MAX = ROUNDS * ROUND_RECORDS_MAX;
  localparam real CORE_PERIOD = 13.333;
  localparam real RX_PERIOD = 16.026;
  localparam real RX_PHASE = 3.9;
  localparam real FAB_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int RESET_CYCLES = 5;
  localparam int RECORDS_BEFORE_RESET = 3;
  localparam int JOB_CYCLES_BEFORE_RESET = 4;
  localparam int ROUND_LIMIT_CYCLES = 40000;
  localparam int DRAIN_CYCLES = 200;
  localparam real WATCHDOG_NS = 3_000_000.0;

  // register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_EDGE_FRAC = 8'h18;
  localparam logic [7:0] ADDR_ROUND_COUNT = 8'h54;
  localparam logic [7:0] ADDR_ID = 8'h60;
  localparam logic [31:0] BLOCK_ID = 32'h5252_4501;
  localparam logic [31:0] ENABLE_COMMIT = 32'h3;
  localparam logic [7:0] EDGE_FRAC_RESET = 8'h80;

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

  // raw stream, unused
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

  // clk_cfg at half rate, edge-aligned with clk_core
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

  // case files
  string       case_dir = "build/survivors/case/";
  logic [31:0] meta [0:7];
  logic [39:0] cfg_words [0:CFG_MAX-1];
  logic [35:0] stream_words [0:TAPS-1];
  logic [63:0] expect_words [0:RECORD_MAX-1];
  int          cfg_count = 0;
  int          round_records [ROUNDS];
  int          round_first [ROUNDS];
  logic [7:0]  edge_frac_b;
  logic [7:0]  edge_frac_c;
  logic [7:0]  edge_frac_lost;
  logic [7:0]  round_edge_frac [ROUNDS];

  task automatic stop_with(input string reason);
    $display("survivors: FAIL %s (at %0t)", reason, $realtime);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    stop_with("the run did not end within its time limit");
  end

  task automatic load_case();
    int first;
    void'($value$plusargs("case=%s", case_dir));
    for (int index = 0; index < 8; index++) meta[index] = 'x;
    for (int index = 0; index < CFG_MAX; index++) cfg_words[index] = 'x;
    for (int index = 0; index < TAPS; index++) stream_words[index] = 'x;
    for (int index = 0; index < RECORD_MAX; index++) expect_words[index] = 'x;
    $readmemh({case_dir, "meta.hex"}, meta);
    $readmemh({case_dir, "cfg.hex"}, cfg_words);
    $readmemh({case_dir, "stream.hex"}, stream_words);
    $readmemh({case_dir, "expect.hex"}, expect_words);

    cfg_count = meta[0];
    if ($isunknown(meta[0]) || cfg_count < 2 || cfg_count > CFG_MAX
        || cfg_words[cfg_count - 1] !== {ADDR_CTRL, ENABLE_COMMIT}) begin
      stop_with({case_dir, " holds no configuration that ends with a commit of enable"});
    end
    for (int index = 0; index < TAPS; index++) begin
      if ($isunknown(stream_words[index]) || stream_words[index][32] !== (index == TAPS - 1)) begin
        stop_with({case_dir, " holds no whole round of 2,048 taps"});
      end
    end

    edge_frac_b = meta[1][7:0];
    edge_frac_c = meta[2][7:0];
    edge_frac_lost = meta[3][7:0];
    round_edge_frac[1] = edge_frac_b;
    round_edge_frac[2] = edge_frac_c;
    round_edge_frac[3] = EDGE_FRAC_RESET;
    for (int index = 0; index < cfg_count; index++) begin
      if (cfg_words[index][39:32] == ADDR_EDGE_FRAC) round_edge_frac[0] = cfg_words[index][7:0];
    end

    first = 0;
    for (int number = 0; number < ROUNDS; number++) begin
      round_records[number] = meta[4 + number];
      round_first[number] = first;
      if ($isunknown(meta[4 + number]) || round_records[number] < 1 || round_records[number] > ROUND_RECORDS_MAX) begin
        stop_with($sformatf("%s gives no record count for round %0d", case_dir, number));
      end
      for (int index = first; index < first + round_records[number]; index++) begin
        if ($isunknown(expect_words[index])) stop_with({case_dir, " has fewer records than meta.hex counts"});
      end
      first += round_records[number];
    end
  endtask

  // register access, one request at a time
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

  // the case's configuration, without its EDGE_FRAC write if asked
  task automatic write_configuration(input bit without_edge_frac);
    for (int index = 0; index < cfg_count; index++) begin
      if (!(without_edge_frac && cfg_words[index][39:32] == ADDR_EDGE_FRAC)) begin
        register_write(cfg_words[index][39:32], cfg_words[index][31:0]);
      end
    end
  endtask

  task automatic commit_edge_frac(input logic [7:0] value);
    register_write(ADDR_EDGE_FRAC, {24'd0, value});
    register_write(ADDR_CTRL, ENABLE_COMMIT);
  endtask

  // one round, a tap per clk_rx cycle
  task automatic send_round();
    @(posedge clk_rx);
    #(DRIVE_DELAY);
    for (int tap = 0; tap < TAPS; tap++) begin
      s_cir_tdata = stream_words[tap][31:0];
      s_cir_tlast = stream_words[tap][32];
      s_cir_tvalid = 1'b1;
      do @(posedge clk_rx); while (s_cir_tready !== 1'b1);
      #(DRIVE_DELAY);
    end
    s_cir_tvalid = 1'b0;
    s_cir_tlast = 1'b0;
  endtask

  // record capture at the clk_core fall before each transfer
  logic [63:0] records [0:RECORD_MAX-1];
  int          record_count = 0;
  int          records_before_reset = -1;

  always @(negedge clk_core) begin
    if (rst_core_n && m_res_tvalid === 1'b1 && m_res_tready) begin
      if (record_count < RECORD_MAX) records[record_count] = m_res_tdata;
      record_count++;
    end
  end

  // takes and timestamp jobs since the last rst_core_n, in clk_core cycles
  int      cycle = 0;
  int      takes = 0;
  int      jobs = 0;
  int      job_rounds_wrong = 0;
  int      jobs_untaken = 0;
  int      job_start_cycle = 0;
  bit      job_running = 1'b0;
  int      job_done_cycle = -1;
  int      longest_job = 0;
  int      resolves = 0;
  int      resolves_early = 0;
  int      least_margin = -1;
  int      least_margin_slot = -1;
  int      least_margin_round = -1;
  string   job_fault = "";
  string   resolve_fault = "";

  always @(posedge clk_core) cycle++;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      takes = 0;
      job_running = 1'b0;
      job_done_cycle = -1;
    end else begin
      if (dut.u_sequencer.take === 1'b1) takes++;

      // a resolve finds its record's job done and pushes it at once, so waiting stays clear
      if (dut.u_sequencer.resolve === 1'b1) begin
        resolves++;
        if (dut.u_timestamp.push !== 1'b1 || job_done_cycle < 0) begin
          resolves_early++;
          if (resolve_fault == "") begin
            resolve_fault = $sformatf("the resolve of slot %0d pass %0d came with no job waiting in DONE",
                                      dut.u_sequencer.decide_slot, dut.u_sequencer.decide_pass + 1);
          end
        end else if (least_margin < 0 || cycle - job_done_cycle < least_margin) begin
          least_margin = cycle - job_done_cycle;
          least_margin_slot = dut.u_sequencer.decide_slot;
          least_margin_round = current_round();
        end
        job_done_cycle = -1;
      end
      if (dut.u_timestamp.waiting === 1'b1 && resolve_fault == "") begin
        resolve_fault = "the timestamp unit holds a resolve for a job still running";
      end

      // a job copies the shadow of its round's take
      if (dut.u_sequencer.job_start === 1'b1) begin
        jobs++;
        job_start_cycle = cycle;
        job_running = 1'b1;
        job_done_cycle = -1;
        if (takes == 0) begin
          jobs_untaken++;
          if (job_fault == "") job_fault = $sformatf("a job of slot %0d started without a take since rst_core_n",
                                                     dut.u_sequencer.job_slot);
        end else if (dut.u_sequencer.edge_frac !== round_edge_frac[current_round()]) begin
          job_rounds_wrong++;
          if (job_fault == "") begin
            job_fault = $sformatf("the job of slot %0d got EDGE_FRAC 0x%02h, its round took 0x%02h",
                                  dut.u_sequencer.job_slot, dut.u_sequencer.edge_frac,
                                  round_edge_frac[current_round()]);
          end
        end
      end else if (job_running && dut.u_timestamp.state === dut.u_timestamp.DONE) begin
        job_running = 1'b0;
        job_done_cycle = cycle;
        if (cycle - job_start_cycle > longest_job) longest_job = cycle - job_start_cycle;
      end
    end
  end

  // rounds 0 and 1 before rst_core_n, 2 and 3 after it
  bit after_core_reset = 1'b0;

  function automatic int current_round();
    int number;
    number = (takes > 0 ? takes - 1 : 0) + (after_core_reset ? 2 : 0);
    return number < ROUNDS ? number : ROUNDS - 1;
  endfunction

  task automatic wait_takes(input int count);
    int waited;
    waited = 0;
    while (takes < count) begin
      @(posedge clk_core);
      if (++waited > ROUND_LIMIT_CYCLES) stop_with($sformatf("no take number %0d", count));
    end
  endtask

  task automatic wait_round_count(input int count);
    logic [31:0] rounds;
    for (int waited = 0; waited < ROUND_LIMIT_CYCLES; waited += 256) begin
      register_read(ADDR_ROUND_COUNT, rounds);
      if (rounds >= count) return;
      repeat (256) @(posedge clk_core);
    end
    stop_with($sformatf("ROUND_COUNT did not reach %0d", count));
  endtask

  task automatic pulse_core_reset();
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    records_before_reset = record_count;
    after_core_reset = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
  endtask

  task automatic pulse_cfg_reset();
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
  endtask

  // records of one round against the model's, all of them or a prefix
  int checked = 0;
  int mismatches = 0;

  task automatic check_round(input int number, input int first_seen, input int seen, input bit prefix);
    int compared;
    int wrong;
    compared = seen < round_records[number] ? seen : round_records[number];
    wrong = 0;
    for (int index = 0; index < compared; index++) begin
      if (records[first_seen + index] !== expect_words[round_first[number] + index]) begin
        wrong++;
        if (mismatches + wrong <= 6) begin
          $display("survivors: round %0d record %0d is %016h, the model gives %016h", number, index,
                   records[first_seen + index], expect_words[round_first[number] + index]);
        end
      end
    end
    if (!prefix && seen != round_records[number]) wrong += 1;
    if (prefix && seen > round_records[number]) wrong += seen - round_records[number];
    checked += compared;
    mismatches += wrong;
    $display("survivors: round %0d under EDGE_FRAC 0x%02h: %0d records of %0d%s, %0d wrong", number,
             round_edge_frac[number], seen, round_records[number], prefix ? " before rst_core_n" : "", wrong);
  endtask

  initial begin
    logic [31:0] id;
    int          job_mark;
    int          after_reset;
    string       verdict;
    load_case();

    // reset release, each on a falling edge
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

    register_read(ADDR_ID, id);
    if (id !== BLOCK_ID) stop_with($sformatf("ID reads 0x%08h", id));

    // round 0 under A; B committed while it runs, for round 1
    write_configuration(1'b0);
    send_round();
    wait_takes(1);
    commit_edge_frac(edge_frac_b);
    send_round();

    // C committed during round 1, then rst_core_n while one of its jobs runs
    wait_takes(2);
    commit_edge_frac(edge_frac_c);
    wait (record_count >= round_records[0] + RECORDS_BEFORE_RESET);
    job_mark = jobs;
    wait (jobs > job_mark);
    repeat (JOB_CYCLES_BEFORE_RESET) @(posedge clk_core);
    pulse_core_reset();

    // round 2 with no write since the reset; a cleared half-written update during it
    send_round();
    wait_takes(1);
    register_write(ADDR_EDGE_FRAC, {24'd0, edge_frac_lost});
    pulse_cfg_reset();
    write_configuration(1'b1);

    // round 3 after the staging reset
    send_round();
    wait_round_count(2);
    repeat (DRAIN_CYCLES) @(posedge clk_core);

    after_reset = record_count - records_before_reset;
    check_round(0, 0, round_records[0], 1'b0);
    check_round(1, round_records[0], records_before_reset - round_records[0], 1'b1);
    check_round(2, records_before_reset, after_reset < round_records[2] ? after_reset : round_records[2], 1'b0);
    check_round(3, records_before_reset + round_records[2],
                after_reset > round_records[2] ? after_reset - round_records[2] : 0, 1'b0);
    $display("survivors: %0d jobs, %0d without a take since rst_core_n, %0d with another EDGE_FRAC than their round took",
             jobs, jobs_untaken, job_rounds_wrong);
    $display("survivors: %0d resolves, %0d without their job waiting in DONE; longest job %0d cycles, least wait in DONE %0d cycles (round %0d, slot %0d)",
             resolves, resolves_early, longest_job, least_margin, least_margin_round, least_margin_slot);
    $display("survivors: %0d records checked, %0d mismatches", checked, mismatches);

    verdict = "";
    if (mismatches != 0) verdict = "records differ from the model";
    else if (job_fault != "") verdict = job_fault;
    else if (resolve_fault != "") verdict = resolve_fault;
    else if (records_before_reset <= round_records[0]) verdict = "rst_core_n came before round 1 gave a record";
    if (verdict == "") $display("survivors: PASS");
    else $display("survivors: FAIL %s", verdict);
    $finish;
  end

endmodule
