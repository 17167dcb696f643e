// AXI4-Stream register slice with a skid buffer.
// A beat goes straight into the output register whenever that register is
// free or being taken, so the slice carries one beat a cycle. When the output
// stalls, the beat already accepted waits in the skid register and s_ready
// falls until the output register takes it.
module rre_axis_slice #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] s_data,
  input  logic             s_valid,
  output logic             s_ready,
  output logic [WIDTH-1:0] m_data,
  output logic             m_valid,
  input  logic             m_ready,
  input  logic             scan_en
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             output_free;
  logic             load_output;
  logic             load_skid;
  logic             output_clk;
  logic             skid_clk;

  assign accept      = s_valid & s_ready;
  assign output_free = ~m_valid | m_ready;
  assign load_output = output_free & (skid_valid | accept);
  assign load_skid   = ~output_free & accept;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid    <= 1'b0;
      skid_valid <= 1'b0;
      s_ready    <= 1'b0;
    end else begin
      if (output_free) begin
        m_valid <= skid_valid | accept;
      end
      if (output_free) begin
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      s_ready <= output_free | ~(skid_valid | accept);
    end
  end

  // data registers
  rre_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (load_output),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  rre_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (load_skid),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    m_data <= skid_valid ? skid_data : s_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= s_data;
  end

endmodule
