// One correlation lane. During a pass it sums conj(T[k]) * r over the eight
// taps of a group, one tap a cycle, with the multiplier in two stages (9 x 8-bit
// partial products, then the four real products) and the accumulator in a
// third. Between passes the same stages form the single products of the
// amplitude and the scaled template, and a result register holds each group
// sum for the peak unit.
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

  // real products, three cycles after the operation
  output logic signed [31:0] product_ti_ri,
  output logic signed [31:0] product_tq_rq,
  output logic signed [31:0] product_ti_rq,
  output logic signed [31:0] product_tq_ri,

  // group sum, five cycles after the last operation of the group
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
  logic [3:0][65:0]   partial;
  logic               partial_clk;

  logic               product_valid;
  logic               product_accumulate;
  logic               product_first;
  logic               product_last;
  logic               product_clk;

  logic               sum_enable;
  logic [19:0]        low_next_i;
  logic [19:0]        low_next_q;
  logic [17:0]        high_next_i;
  logic [17:0]        high_next_q;
  logic [17:0]        low_i;
  logic [17:0]        low_q;
  logic [1:0]         carry_i;
  logic [1:0]         carry_q;
  logic [17:0]        high_i;
  logic [17:0]        high_q;
  logic [31:0]        minus_tq_ri;
  logic               sum_clk;
  logic               resolve;
  logic               result_clk;

  // The four partial products of t * r, with t split into a signed high part
  // and an unsigned low byte, and r into a signed high byte and an unsigned
  // low byte, packed as {high x high, high x low, low x high, low x low}.
  function automatic logic [65:0] partials(input logic signed [16:0] t, input logic signed [15:0] r);
    logic signed [16:0] high_high;
    logic signed [16:0] high_low;
    logic signed [15:0] low_high;
    logic        [15:0] low_low;
    high_high = $signed(t[16:8]) * $signed(r[15:8]);
    high_low  = $signed(t[16:8]) * $signed({1'b0, r[7:0]});
    low_high  = $signed({1'b0, t[7:0]}) * $signed(r[15:8]);
    low_low   = t[7:0] * r[7:0];
    return {high_high, high_low, low_high, low_low};
  endfunction

  // the real product from its partial products
  function automatic logic [31:0] whole(input logic [65:0] parts);
    logic signed [16:0] high_high;
    logic signed [16:0] high_low;
    logic signed [15:0] low_high;
    logic        [15:0] low_low;
    {high_high, high_low, low_high, low_low} = parts;
    return (32'(high_high) <<< 16) + (32'(high_low) <<< 8) + (32'(low_high) <<< 8) + {16'd0, low_low};
  endfunction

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

  // multiplier stage 1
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
    partial[0]         <= partials(operand_t_i, operand_r_i);
    partial[1]         <= partials(17'(operand_t_q), operand_r_q);
    partial[2]         <= partials(operand_t_i, operand_r_q);
    partial[3]         <= partials(17'(operand_t_q), operand_r_i);
  end

  // multiplier stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  rre_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (partial_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_accumulate <= partial_accumulate;
    product_first      <= partial_first;
    product_last       <= partial_last;
    product_ti_ri      <= whole(partial[0]);
    product_tq_rq      <= whole(partial[1]);
    product_ti_rq      <= whole(partial[2]);
    product_tq_ri      <= whole(partial[3]);
  end

  // Accumulator, split at bit 18. The carry out of the low half enters the
  // high half one cycle later, so no carry chain passes 18 bits, and the
  // last carry is added as the sum moves to the result register. The Q part
  // subtracts tq_ri as its complement plus one.
  assign sum_enable  = product_valid & product_accumulate;
  assign minus_tq_ri = ~product_tq_ri;

  assign low_next_i  = (product_first ? 20'd0 : {2'd0, low_i})
                     + {2'd0, product_ti_ri[17:0]} + {2'd0, product_tq_rq[17:0]};
  assign low_next_q  = (product_first ? 20'd0 : {2'd0, low_q})
                     + {2'd0, product_ti_rq[17:0]} + {2'd0, minus_tq_ri[17:0]} + 20'd1;
  assign high_next_i = (product_first ? 18'd0 : high_i + {16'd0, carry_i})
                     + 18'($signed(product_ti_ri[31:18])) + 18'($signed(product_tq_rq[31:18]));
  assign high_next_q = (product_first ? 18'd0 : high_q + {16'd0, carry_q})
                     + 18'($signed(product_ti_rq[31:18])) + 18'($signed(minus_tq_ri[31:18]));

  rre_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_enable),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    low_i   <= low_next_i[17:0];
    low_q   <= low_next_q[17:0];
    carry_i <= low_next_i[19:18];
    carry_q <= low_next_q[19:18];
    high_i  <= high_next_i;
    high_q  <= high_next_q;
  end

  // group sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve   <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      resolve   <= sum_enable & product_last;
      sum_valid <= resolve;
    end
  end

  rre_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (resolve),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    sum_i <= {high_i + {16'd0, carry_i}, low_i};
    sum_q <= {high_q + {16'd0, carry_q}, low_q};
  end

endmodule
