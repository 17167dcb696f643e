// Scan shift bench of the placed or routed netlist
`timescale 1ns/1ps

module tb_scan_shift;

  localparam real PERIOD_NS = 40.0;
  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // control outputs, unused in shift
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

  // Every clock port takes the one tester clock, which keeps clk_cfg edge-aligned with clk_core.
  beas_rre dut (
    .clk_core       (clk),
    .clk_cfg        (clk),
    .clk_rx         (clk),
    .clk_fab        (clk),
    .rst_core_n     (1'b1),
    .rst_cfg_n      (1'b1),
    .rst_rx_n       (1'b1),
    .rst_fab_n      (1'b1),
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
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chain lengths and the macros' select pins, from the netlist
  `include "scan_chains.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  // one PRBS-31 generator a chain, each from its own seed
  function automatic logic [30:0] prbs_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  int pattern_bits = 512;
  int longest = 0;
  int cycles;
  logic [30:0] prbs [CHAINS];
  logic [CHAINS-1:0] sent [];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];
  int select_faults = 0;

  // Both selects of every macro must read 1 from the first edge to the last.
  task automatic check_selects();
    for (int pin = 0; pin < SELECTS; pin++) begin
      if (selects_n[pin] !== 1'b1) begin
        if (select_faults < 20) $display("select %s is %b at %0t ps", select_name(pin), selects_n[pin], $time);
        select_faults++;
      end
    end
  endtask

  always @(selects_n) begin
    if ($time > 0) check_selects();
  end

  function automatic bit chain_passed(int chain);
    return wrong[chain] == 0 && checked[chain] >= pattern_bits && chain_length(chain) > 0;
  endfunction

  initial begin
    bit pass;
    logic [CHAINS-1:0] earlier;
    logic [CHAINS-1:0] next_bits;

    void'($value$plusargs("pattern=%d", pattern_bits));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) longest = chain_length(chain);
      prbs[chain] = 31'h1234_5678 ^ 31'(chain * 997 + 1);
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end
    cycles = longest + pattern_bits;
    sent = new[cycles + 1];
    $display("shift %0d cycles at %0.1f ns, %0d pattern bits after the longest chain", cycles, PERIOD_NS,
             pattern_bits);

    #1;
    check_selects();

    // A bit driven after falling edge n leaves a chain of L flops after falling edge n + L.
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      if (edge_count > 0) @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= chain_length(chain)) begin
          earlier = sent[edge_count - chain_length(chain)];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          if (scan_out[chain] !== (earlier[chain] ^ chain_inverted(chain))) begin
            if (first_wrong[chain] < 0) first_wrong[chain] = edge_count;
            wrong[chain]++;
          end
        end
        next_bits[chain] = prbs[chain][30];
        prbs[chain] = prbs_step(prbs[chain]);
      end
      sent[edge_count] = next_bits;
      scan_in = next_bits;
    end

    pass = select_faults == 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong (%s), %0d unknown: %s", chain,
               chain_length(chain), checked[chain], wrong[chain],
               first_wrong[chain] < 0 ? "none" : $sformatf("first at edge %0d", first_wrong[chain]),
               unknown[chain], chain_passed(chain) ? "PASS" : "FAIL");
      pass &= chain_passed(chain);
    end
    $display("select pins: %0d faults on %0d pins", select_faults, SELECTS);

    if (pass) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
