// Valid/ready rules of one source driven by the design
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module tb_stream_check #(
  parameter string NAME = "stream",
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             sample_enable,
  input logic             active,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] data
);

  logic             waiting = 1'b0;
  logic [WIDTH-1:0] held_data = '0;

  // Sampled on the falling edge, where every output of the clock's domain is settled
  always @(negedge clk) begin
    if (sample_enable) begin
      if (!active) begin
        waiting = 1'b0;
      end else begin
        if ($isunknown(valid)) begin
          $display("BENCH FAIL %s valid is unknown (at %0t)", NAME, $realtime);
          $error("%s valid is unknown", NAME);
          $finish;
        end
        if (waiting && valid !== 1'b1) begin
          $display("BENCH FAIL %s valid fell before the transfer (at %0t)", NAME, $realtime);
          $error("%s valid fell before the transfer", NAME);
          $finish;
        end
        if (waiting && data !== held_data) begin
          $display("BENCH FAIL %s data changed while waiting for ready: %h, then %h (at %0t)",
                   NAME, held_data, data, $realtime);
          $error("%s data changed while waiting for ready", NAME);
          $finish;
        end
        waiting = valid === 1'b1 && ready !== 1'b1;
        held_data = data;
      end
    end
  end

endmodule
