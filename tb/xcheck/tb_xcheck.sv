// Known control outputs after each reset, with every input idle
`timescale 1ns/1ps

module tb_xcheck;

  localparam real CORE_PERIOD_NS = 13.333;
  localparam real RX_PERIOD_NS = 16.026;
  localparam real FAB_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 8;
  localparam int HOLD_CYCLES = 300;
  localparam int OUTPUTS = 23;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_fab_n = 1'b0;

  wire         s_cir_tready;
  wire  [63:0] m_res_tdata;
  wire         m_res_tvalid;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire         irq;
  wire         s_raw_tready;
  wire  [127:0] m_raw_tdata;
  wire         m_raw_tlast;
  wire         m_raw_tvalid;
  wire  [7:0]  scan_out;

  // No valid and no ready is ever high, so no handshake can clear a state that reset left unknown.
  beas_rre dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_rx         (clk_rx),
    .clk_fab        (clk_fab),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_rx_n       (rst_rx_n),
    .rst_fab_n      (rst_fab_n),
    .s_cir_tdata    (32'd0),
    .s_cir_tlast    (1'b0),
    .s_cir_tvalid   (1'b0),
    .s_cir_tready   (s_cir_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .irq            (irq),
    .s_raw_tdata    (128'd0),
    .s_raw_tlast    (1'b0),
    .s_raw_tvalid   (1'b0),
    .s_raw_tready   (s_raw_tready),
    .m_raw_tdata    (m_raw_tdata),
    .m_raw_tlast    (m_raw_tlast),
    .m_raw_tvalid   (m_raw_tvalid),
    .m_raw_tready   (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // every output but the data buses, a bit each, and the name of each bit
  wire [OUTPUTS-1:0] control = {
    scan_out, m_raw_tvalid, m_raw_tlast, s_raw_tready, irq, s_axil_rvalid, s_axil_rresp,
    s_axil_arready, s_axil_bvalid, s_axil_bresp, s_axil_wready, s_axil_awready, m_res_tvalid,
    s_cir_tready
  };

  function automatic string output_name(int index);
    case (index)
      0: return "s_cir_tready";
      1: return "m_res_tvalid";
      2: return "s_axil_awready";
      3: return "s_axil_wready";
      4: return "s_axil_bresp[0]";
      5: return "s_axil_bresp[1]";
      6: return "s_axil_bvalid";
      7: return "s_axil_arready";
      8: return "s_axil_rresp[0]";
      9: return "s_axil_rresp[1]";
      10: return "s_axil_rvalid";
      11: return "irq";
      12: return "s_raw_tready";
      13: return "m_raw_tlast";
      14: return "m_raw_tvalid";
      default: return $sformatf("scan_out[%0d]", index - 15);
    endcase
  endfunction

  // clk_cfg rises with every second clk_core rise
  initial begin
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end
  always #(RX_PERIOD_NS / 2.0) clk_rx = ~clk_rx;
  always #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;

  // Unknowns are counted on every change of an output while checking is on.
  bit checking = 1'b0;
  int unknown [OUTPUTS];
  string first_seen [OUTPUTS];
  string states [OUTPUTS];
  string phase = "start";

  always @(control or checking) begin
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) first_seen[index] = $sformatf("%s, %0t ps", phase, $time);
          unknown[index]++;
        end
      end
    end
  end

  // each output's value once settled and at the end of the hold, as a column of the table
  task automatic record_states();
    for (int index = 0; index < OUTPUTS; index++) begin
      states[index] = {states[index], $sformatf("  %b", control[index])};
    end
  endtask

  task automatic settle_and_hold(string label);
    phase = label;
    repeat (SETTLE_CYCLES) @(posedge clk_cfg);
    @(posedge clk_fab);
    @(posedge clk_rx);
    #1;
    checking = 1'b1;
    record_states();
    repeat (HOLD_CYCLES) @(posedge clk_core);
    #1;
    record_states();
  endtask

  initial begin
    int failed;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      states[index] = "";
    end

    // all four resets together, released between edges
    repeat (RESET_CYCLES) @(posedge clk_fab);
    #3.1;
    {rst_core_n, rst_cfg_n, rst_rx_n, rst_fab_n} = 4'b1111;
    settle_and_hold("all resets");

    // each alone, while the other domains run
    phase = "rst_core_n low";
    #2.3 rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #2.3 rst_core_n = 1'b1;
    settle_and_hold("rst_core_n");

    phase = "rst_cfg_n low";
    #2.3 rst_cfg_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    #2.3 rst_cfg_n = 1'b1;
    settle_and_hold("rst_cfg_n");

    phase = "rst_rx_n low";
    #2.3 rst_rx_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_rx);
    #2.3 rst_rx_n = 1'b1;
    settle_and_hold("rst_rx_n");

    phase = "rst_fab_n low";
    #2.3 rst_fab_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_fab);
    #2.3 rst_fab_n = 1'b1;
    settle_and_hold("rst_fab_n");

    $display("outputs once settled and after the hold, after each reset:");
    $display("   all  core   cfg    rx   fab  unknown  output");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s  %7d  %s", states[index], unknown[index], output_name(index));
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("output %s: unknown %0d times, first at %s", output_name(index), unknown[index], first_seen[index]);
        failed++;
      end
    end
    $display("outputs known: %0d of %0d", OUTPUTS - failed, OUTPUTS);
    if (failed == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
