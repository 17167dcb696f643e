// beas-rre top level: CIR ingest and store, the engine, the registers and the
// raw-sample pass-through, with a reset synchronizer for each domain.
module beas_rre #(
  parameter int LANES = 4
) (
  // clocks and resets
  input  logic          clk_core,
  input  logic          clk_cfg,
  input  logic          clk_rx,
  input  logic          clk_fab,
  input  logic          rst_core_n,
  input  logic          rst_cfg_n,
  input  logic          rst_rx_n,
  input  logic          rst_fab_n,

  // CIR input
  input  logic [31:0]   s_cir_tdata,
  input  logic          s_cir_tlast,
  input  logic          s_cir_tvalid,
  output logic          s_cir_tready,

  // results
  output logic [63:0]   m_res_tdata,
  output logic          m_res_tvalid,
  input  logic          m_res_tready,

  // registers
  input  logic [7:0]    s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [7:0]    s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic          irq,

  // pass-through entry
  input  logic [127:0]  s_raw_tdata,
  input  logic          s_raw_tlast,
  input  logic          s_raw_tvalid,
  output logic          s_raw_tready,

  // pass-through exit
  output logic [127:0]  m_raw_tdata,
  output logic          m_raw_tlast,
  output logic          m_raw_tvalid,
  input  logic          m_raw_tready,

  // test
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  // resets, each synchronized one also feeding its fully synchronous copy
  /* verilator lint_off SYNCASYNCNET */
  logic                    rst_core_sync_n;
  logic                    rst_core_q_n;
  logic                    rst_cfg_sync_n;
  logic                    rst_cfg_q_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                    rst_fab_sync_n;

  // ingest and store
  logic                    fill_wr_en;
  logic [1:0]              fill_wr_bank;
  logic [8:0]              fill_wr_addr;
  logic [31:0]             fill_wr_data;
  logic                    round_ready;
  logic                    take;
  logic                    ev_drop;
  logic                    st_held;
  logic [15:0]             drop_count;
  logic                    rd_en;
  logic [1:0]              rd_bank;
  logic [8:0]              rd_addr;
  logic [31:0]             rd_data;
  logic                    wr_en;
  logic [1:0]              wr_bank;
  logic [8:0]              wr_addr;
  logic [31:0]             wr_data;

  // committed configuration
  logic                    cfg_enable;
  logic [7:0][31:0]        cfg_template;
  logic [23:0]             cfg_detect_thr;
  logic [23:0]             cfg_noise_thr;
  logic [7:0]              cfg_edge_frac;
  logic [3:0]              cfg_guard;
  logic [15:0]             cfg_recip;
  logic [4:0]              cfg_amp_shift;
  logic [31:0]             cfg_slot_base;
  logic [31:0]             cfg_slot_pitch;

  // shadows
  logic [7:0][31:0]        template_taps;
  logic [23:0]             noise_thr;
  logic [7:0]              edge_frac;
  logic [3:0]              guard;

  // pass control
  logic                    round_start;
  logic                    pass_start;
  logic [3:0]              pass_slot;
  logic                    pass_correct;
  logic [6:0]              correct_lag;
  logic                    correct_open;
  logic                    read_idle;
  logic                    write_idle;
  logic                    issue_idle;
  logic                    slot_begin;
  logic                    scale_valid;
  logic                    scale_amplitude;
  logic [1:0]              scale_round;
  logic [15:0]             scale_r_i;
  logic [15:0]             scale_r_q;
  logic [15:0]             scale_recip;

  // lanes
  logic                    op_valid;
  logic                    op_accumulate;
  logic                    op_first;
  logic                    op_last;
  logic [LANES-1:0][16:0]  lane_t_i;
  logic [LANES-1:0][15:0]  lane_t_q;
  logic [LANES-1:0][15:0]  lane_r_i;
  logic [LANES-1:0][15:0]  lane_r_q;
  logic [LANES-1:0][31:0]  product_ti_ri;
  logic [LANES-1:0][31:0]  product_tq_rq;
  logic [LANES-1:0][31:0]  product_ti_rq;
  logic [LANES-1:0][31:0]  product_tq_ri;
  // every lane ends its groups together, so lane 0's flag serves them all
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]        sum_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][35:0]  sum_i;
  logic [LANES-1:0][35:0]  sum_q;
  logic [7:0]              group_base;

  // peak
  logic                    result_valid;
  logic                    result_final;
  logic                    result_last;
  logic [6:0]              result_lag;
  logic [23:0]             result_peak;
  logic [34:0]             result_abs_i;
  logic [34:0]             result_abs_q;
  logic                    result_negative_i;
  logic                    result_negative_q;
  logic [16:0][23:0]       snapshot;
  logic                    found_add;
  logic [6:0]              found_lag;
  logic                    found_clear;

  // timestamp
  logic                    job_start;
  logic [6:0]              job_lag;
  logic [3:0]              job_slot;
  logic [1:0]              job_responder;
  logic [3:0]              job_round;
  logic [31:0]             job_slot_time;
  logic                    resolve;
  logic                    resolve_further;
  logic [3:0]              record_count;

  // status
  logic                    ev_done;
  logic                    st_busy;
  logic [15:0]             round_count;
  logic [15:0]             perf_slot_max;
  logic [19:0]             perf_round;

  // pass-through
  logic [128:0]            raw_middle_data;
  logic                    raw_exit_last;
  logic                    raw_middle_valid;
  logic                    raw_middle_ready;

  // reset synchronizers, with a fully synchronous copy for the flops that
  // the other of clk_core and clk_cfg samples
  rre_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  rre_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_copy (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_sync_n),
    .q     (rst_core_q_n)
  );

  rre_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  rre_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_cfg_reset_copy (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (rst_cfg_sync_n),
    .q     (rst_cfg_q_n)
  );

  rre_reset_sync u_fab_reset_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fab_sync_n)
  );

  // CIR input
  rre_ingest u_ingest (
    .clk_rx         (clk_rx),
    .clk_core       (clk_core),
    .rst_rx_raw_n   (rst_rx_n),
    .rst_core_raw_n (rst_core_n),
    .rst_core_n     (rst_core_sync_n),
    .rst_core_q_n   (rst_core_q_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .s_cir_tdata    (s_cir_tdata),
    .s_cir_tlast    (s_cir_tlast),
    .s_cir_tvalid   (s_cir_tvalid),
    .s_cir_tready   (s_cir_tready),
    .fill_wr_en     (fill_wr_en),
    .fill_wr_bank   (fill_wr_bank),
    .fill_wr_addr   (fill_wr_addr),
    .fill_wr_data   (fill_wr_data),
    .round_ready    (round_ready),
    .take           (take),
    .ev_drop        (ev_drop),
    .st_held        (st_held),
    .drop_count     (drop_count)
  );

  rre_store u_store (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .take         (take),
    .fill_wr_en   (fill_wr_en),
    .fill_wr_bank (fill_wr_bank),
    .fill_wr_addr (fill_wr_addr),
    .fill_wr_data (fill_wr_data),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .wr_en        (wr_en),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data)
  );

  // engine
  rre_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .rst_q_n           (rst_core_q_n),
    .scan_en           (scan_en),
    .round_ready       (round_ready),
    .take              (take),
    .cfg_enable        (cfg_enable),
    .cfg_template      (cfg_template),
    .cfg_detect_thr    (cfg_detect_thr),
    .cfg_noise_thr     (cfg_noise_thr),
    .cfg_edge_frac     (cfg_edge_frac),
    .cfg_guard         (cfg_guard),
    .cfg_recip         (cfg_recip),
    .cfg_amp_shift     (cfg_amp_shift),
    .cfg_slot_base     (cfg_slot_base),
    .cfg_slot_pitch    (cfg_slot_pitch),
    .template_taps     (template_taps),
    .noise_thr         (noise_thr),
    .edge_frac         (edge_frac),
    .guard             (guard),
    .round_start       (round_start),
    .pass_start        (pass_start),
    .pass_slot         (pass_slot),
    .pass_correct      (pass_correct),
    .correct_lag       (correct_lag),
    .correct_open      (correct_open),
    .read_idle         (read_idle),
    .write_idle        (write_idle),
    .issue_idle        (issue_idle),
    .slot_begin        (slot_begin),
    .scale_valid       (scale_valid),
    .scale_amplitude   (scale_amplitude),
    .scale_round       (scale_round),
    .scale_r_i         (scale_r_i),
    .scale_r_q         (scale_r_q),
    .scale_recip       (scale_recip),
    .amplitude_i       (product_ti_ri[0][31:15]),
    .amplitude_q       (product_ti_rq[0][31:15]),
    .result_valid      (result_valid),
    .result_final      (result_final),
    .result_last       (result_last),
    .result_lag        (result_lag),
    .result_peak       (result_peak),
    .result_abs_i      (result_abs_i),
    .result_abs_q      (result_abs_q),
    .result_negative_i (result_negative_i),
    .result_negative_q (result_negative_q),
    .found_add         (found_add),
    .found_lag         (found_lag),
    .found_clear       (found_clear),
    .job_start         (job_start),
    .job_lag           (job_lag),
    .job_slot          (job_slot),
    .job_responder     (job_responder),
    .job_round         (job_round),
    .job_slot_time     (job_slot_time),
    .resolve           (resolve),
    .resolve_further   (resolve_further),
    .record_count      (record_count),
    .ev_done           (ev_done),
    .st_busy           (st_busy),
    .round_count       (round_count),
    .perf_slot_max     (perf_slot_max),
    .perf_round        (perf_round)
  );

  rre_tap_fetch #(
    .LANES (LANES)
  ) u_tap_fetch (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .round_start     (round_start),
    .pass_start      (pass_start),
    .pass_slot       (pass_slot),
    .pass_correct    (pass_correct),
    .correct_lag     (correct_lag),
    .correct_open    (correct_open),
    .read_idle       (read_idle),
    .write_idle      (write_idle),
    .issue_idle      (issue_idle),
    .template_taps   (template_taps),
    .scale_valid     (scale_valid),
    .scale_amplitude (scale_amplitude),
    .scale_round     (scale_round),
    .scale_r_i       (scale_r_i),
    .scale_r_q       (scale_r_q),
    .scale_recip     (scale_recip),
    .rd_en           (rd_en),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .wr_en           (wr_en),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .op_valid        (op_valid),
    .op_accumulate   (op_accumulate),
    .op_first        (op_first),
    .op_last         (op_last),
    .lane_t_i        (lane_t_i),
    .lane_t_q        (lane_t_q),
    .lane_r_i        (lane_r_i),
    .lane_r_q        (lane_r_q),
    .product_ti_ri   (product_ti_ri),
    .product_tq_rq   (product_tq_rq),
    .product_ti_rq   (product_ti_rq),
    .product_tq_ri   (product_tq_ri),
    .group_base      (group_base),
    .slot_begin      (slot_begin)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rre_lane u_lane (
      .clk           (clk_core),
      .rst_n         (rst_core_sync_n),
      .scan_en       (scan_en),
      .op_valid      (op_valid),
      .op_accumulate (op_accumulate),
      .op_first      (op_first),
      .op_last       (op_last),
      .t_i           (lane_t_i[lane]),
      .t_q           (lane_t_q[lane]),
      .r_i           (lane_r_i[lane]),
      .r_q           (lane_r_q[lane]),
      .product_ti_ri (product_ti_ri[lane]),
      .product_tq_rq (product_tq_rq[lane]),
      .product_ti_rq (product_ti_rq[lane]),
      .product_tq_ri (product_tq_ri[lane]),
      .sum_valid     (sum_valid[lane]),
      .sum_i         (sum_i[lane]),
      .sum_q         (sum_q[lane])
    );
  end

  rre_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .sum_valid         (sum_valid[0]),
    .sum_i             (sum_i),
    .sum_q             (sum_q),
    .group_base        (group_base),
    .guard             (guard),
    .found_add         (found_add),
    .found_lag         (found_lag),
    .found_clear       (found_clear),
    .result_valid      (result_valid),
    .result_final      (result_final),
    .result_last       (result_last),
    .result_lag        (result_lag),
    .result_peak       (result_peak),
    .result_abs_i      (result_abs_i),
    .result_abs_q      (result_abs_q),
    .result_negative_i (result_negative_i),
    .result_negative_q (result_negative_q),
    .snapshot          (snapshot)
  );

  rre_timestamp u_timestamp (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .job_lag         (job_lag),
    .job_slot        (job_slot),
    .job_responder   (job_responder),
    .job_round       (job_round),
    .job_slot_time   (job_slot_time),
    .snapshot        (snapshot),
    .noise_thr       (noise_thr),
    .edge_frac       (edge_frac),
    .resolve         (resolve),
    .resolve_further (resolve_further),
    .record_count    (record_count),
    .m_res_tdata     (m_res_tdata),
    .m_res_tvalid    (m_res_tvalid),
    .m_res_tready    (m_res_tready)
  );

  // registers
  rre_regs u_regs (
    .clk            (clk_cfg),
    .rst_n          (rst_cfg_sync_n),
    .rst_q_n        (rst_cfg_q_n),
    .scan_en        (scan_en),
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
    .cfg_enable     (cfg_enable),
    .cfg_template   (cfg_template),
    .cfg_detect_thr (cfg_detect_thr),
    .cfg_noise_thr  (cfg_noise_thr),
    .cfg_edge_frac  (cfg_edge_frac),
    .cfg_guard      (cfg_guard),
    .cfg_recip      (cfg_recip),
    .cfg_amp_shift  (cfg_amp_shift),
    .cfg_slot_base  (cfg_slot_base),
    .cfg_slot_pitch (cfg_slot_pitch),
    .ev_done        (ev_done),
    .ev_drop        (ev_drop),
    .st_busy        (st_busy),
    .st_held        (st_held),
    .drop_count     (drop_count),
    .round_count    (round_count),
    .perf_slot_max  (perf_slot_max),
    .perf_round     (perf_round)
  );

  // pass-through
  rre_axis_slice #(
    .WIDTH (129)
  ) u_slice_in (
    .clk     (clk_fab),
    .rst_n   (rst_fab_sync_n),
    .s_data  ({s_raw_tlast, s_raw_tdata}),
    .s_valid (s_raw_tvalid),
    .s_ready (s_raw_tready),
    .m_data  (raw_middle_data),
    .m_valid (raw_middle_valid),
    .m_ready (raw_middle_ready),
    .scan_en (scan_en)
  );

  rre_axis_slice #(
    .WIDTH (129)
  ) u_slice_out (
    .clk     (clk_fab),
    .rst_n   (rst_fab_sync_n),
    .s_data  (raw_middle_data),
    .s_valid (raw_middle_valid),
    .s_ready (raw_middle_ready),
    .m_data  ({raw_exit_last, m_raw_tdata}),
    .m_valid (m_raw_tvalid),
    .m_ready (m_raw_tready),
    .scan_en (scan_en)
  );

  // The slice's data registers have no reset, so tlast is qualified by valid to keep the
  // output known from reset on.
  assign m_raw_tlast = raw_exit_last & m_raw_tvalid;

  // the chains are stitched in layout
  assign scan_out = 8'd0;

endmodule
