// One correlation lane. During a pass it sums conj(T[k]) * r over the eight
// taps of a group, one tap a cycle, and holds the sum for one cycle after the
// last tap. Between passes it forms single products for the amplitude and the
// scaled template, which leave after the second multiplier stage without
// touching the accumulator. The lane always forms conj(T) * r, so the tap
// fetch passes -TQ where the scaling needs T * r.
module rre_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // operation, applied at the end of the cycle
  input  logic               op_valid,
  input  logic               op_accumulate,
  input  logic               op_first,
  input  logic               op_last,
  input  logic signed [16:0] t_i,
  input  logic signed [15:0] t_q,
  input  logic signed [15:0] r_i,
  input  logic signed [15:0] r_q,

  // single product, three cycles after the operation
  output logic signed [31:0] product_i,
  output logic signed [31:0] product_q,

  // group sum, four cycles after the last operation of the group
  output logic               sum_valid,
  output logic signed [35:0] sum_i,
  output logic signed [35:0] sum_q
);

  logic               operand_valid;
  logic               operand_accumulate;
  logic               operand_first;
  logic               operand_last;
  logic signed [16:0] operand_t_i;
  logic signed [15:0] operand_t_q;
  logic signed [15:0] operand_r_i;
  logic signed [15:0] operand_r_q;
  logic               operand_clk;

  logic               partial_valid;
  logic               partial_accumulate;
  logic               partial_first;
  logic               partial_last;
  logic signed [24:0] ti_ri_high;
  logic signed [24:0] ti_ri_low;
  logic signed [24:0] tq_rq_high;
  logic signed [24:0] tq_rq_low;
  logic signed [24:0] ti_rq_high;
  logic signed [24:0] ti_rq_low;
  logic signed [24:0] tq_ri_high;
  logic signed [24:0] tq_ri_low;
  logic               partial_clk;

  logic signed [31:0] ti_ri;
  logic signed [31:0] tq_rq;
  logic signed [31:0] ti_rq;
  logic signed [31:0] tq_ri;
  logic               term_valid;
  logic               term_accumulate;
  logic               term_first;
  logic               term_last;
  logic signed [31:0] term_i;
  logic signed [31:0] term_q;
  logic               term_clk;

  logic               sum_enable;
  logic               sum_clk;

  // operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= op_valid;
    end
  end

  rre_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (op_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_accumulate <= op_accumulate;
    operand_first      <= op_first;
    operand_last       <= op_last;
    operand_t_i        <= t_i;
    operand_t_q        <= t_q;
    operand_r_i        <= r_i;
    operand_r_q        <= r_q;
  end

  // Multiplier stage 1. Each r is split into a signed high byte and an
  // unsigned low byte, so every partial product is 17 x 8 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  rre_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (operand_valid),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_accumulate <= operand_accumulate;
    partial_first      <= operand_first;
    partial_last       <= operand_last;
    ti_ri_high         <= operand_t_i * $signed(operand_r_i[15:8]);
    ti_ri_low          <= operand_t_i * $signed({1'b0, operand_r_i[7:0]});
    tq_rq_high         <= operand_t_q * $signed(operand_r_q[15:8]);
    tq_rq_low          <= operand_t_q * $signed({1'b0, operand_r_q[7:0]});
    ti_rq_high         <= operand_t_i * $signed(operand_r_q[15:8]);
    ti_rq_low          <= operand_t_i * $signed({1'b0, operand_r_q[7:0]});
    tq_ri_high         <= operand_t_q * $signed(operand_r_i[15:8]);
    tq_ri_low          <= operand_t_q * $signed({1'b0, operand_r_i[7:0]});
  end

  // multiplier stage 2, whole products and the complex sum
  assign ti_ri = (32'(ti_ri_high) <<< 8) + 32'(ti_ri_low);
  assign tq_rq = (32'(tq_rq_high) <<< 8) + 32'(tq_rq_low);
  assign ti_rq = (32'(ti_rq_high) <<< 8) + 32'(ti_rq_low);
  assign tq_ri = (32'(tq_ri_high) <<< 8) + 32'(tq_ri_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= partial_valid;
    end
  end

  rre_clock_gate u_term_gate (
    .clk     (clk),
    .enable  (partial_valid),
    .scan_en (scan_en),
    .gclk    (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_accumulate <= partial_accumulate;
    term_first      <= partial_first;
    term_last       <= partial_last;
    term_i          <= ti_ri + tq_rq;
    term_q          <= ti_rq - tq_ri;
  end

  assign product_i = term_i;
  assign product_q = term_q;

  // accumulator
  assign sum_enable = term_valid & term_accumulate;

  rre_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_enable),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (term_first) begin
      sum_i <= 36'(term_i);
      sum_q <= 36'(term_q);
    end else begin
      sum_i <= sum_i + 36'(term_i);
      sum_q <= sum_q + 36'(term_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sum_enable & term_last;
    end
  end

endmodule
