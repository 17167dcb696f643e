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
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
