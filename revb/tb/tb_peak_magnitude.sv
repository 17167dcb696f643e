// Magnitude stages of the peak unit against the model's magnitude
`timescale 1ns/1ps
module tb_peak_magnitude;

  localparam int LANES       = 4;
  localparam int VECTORS     = 4096;
  localparam int GROUPS      = VECTORS / LANES;
  localparam int PASS_GROUPS = (131 + LANES - 1) / LANES;
  localparam int SPACING     = 8;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   sum_valid = 1'b0;
  logic [LANES-1:0][35:0] sum_i = '0;
  logic [LANES-1:0][35:0] sum_q = '0;
  logic [7:0]             group_base = '0;
  logic [3:0]             guard = 4'd2;
  logic                   found_add = 1'b0;
  logic [6:0]             found_lag = '0;
  logic                   found_clear = 1'b0;
  logic                   last_slot = 1'b0;
  logic                   result_valid;
  logic                   result_final;
  logic                   result_last;
  logic [6:0]             result_lag;
  logic [23:0]            result_peak;
  logic [34:0]            result_abs_i;
  logic [34:0]            result_abs_q;
  logic                   result_negative_i;
  logic                   result_negative_q;
  logic [16:0][23:0]      snapshot;

  rre_peak #(.LANES(LANES)) dut (.*);

  always #10 clk = ~clk;

  // one line per vector: cI, cQ and the model's m
  logic [95:0] vectors [VECTORS];
  string       vector_file;

  int compared = 0;
  int mismatches = 0;

  initial begin
    logic [7:0]  base;
    logic [35:0] ci;
    logic [35:0] cq;
    logic [23:0] expected;
    int          index;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "peak_magnitude: no vector file given (+vectors=FILE)");
    end
    for (int entry = 0; entry < VECTORS; entry++) vectors[entry] = 'x;
    $readmemh(vector_file, vectors);

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    found_clear <= 1'b1;
    @(negedge clk);
    found_clear <= 1'b0;

    for (int group = 0; group < GROUPS; group++) begin
      base = 8'((group % PASS_GROUPS) * LANES);
      @(negedge clk);
      sum_valid  <= 1'b1;
      group_base <= base;
      for (int lane = 0; lane < LANES; lane++) begin
        sum_i[lane] <= vectors[group * LANES + lane][95:60];
        sum_q[lane] <= vectors[group * LANES + lane][59:24];
      end
      @(negedge clk);
      sum_valid <= 1'b0;

      // absolute values, order and magnitude take one edge each
      repeat (2) @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        index = group * LANES + lane;
        if ($isunknown(vectors[index])) continue;
        ci       = vectors[index][95:60];
        cq       = vectors[index][59:24];
        expected = vectors[index][23:0];
        compared++;
        if (!dut.magnitude_valid || dut.magnitude_base !== base || dut.magnitude[lane] !== expected) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("vector %0d lane %0d: cI %0d cQ %0d, m %h (valid %b, base %0d), model %h",
                     index, lane, $signed(ci), $signed(cq), dut.magnitude[lane],
                     dut.magnitude_valid, dut.magnitude_base, expected);
          end
        end
      end
      repeat (SPACING - 4) @(negedge clk);
    end

    $display("peak_magnitude: %0d vectors, %0d mismatches", compared, mismatches);
    if (mismatches != 0 || compared != VECTORS) begin
      $error("peak_magnitude: FAIL");
    end else begin
      $display("peak_magnitude: PASS");
    end
    $finish;
  end

endmodule
