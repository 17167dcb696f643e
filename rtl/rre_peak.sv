// Peak search over the group sums of the lanes. Each group's sums become
// magnitudes in three stages, and one compare cycle judges every lag whose
// right neighbour is known against the running maximum, freezing the 17
// magnitudes that end at each new maximum for the edge search. The result is
// reported after the group holding lag 127, and when lag 127 still waits for
// m(128) and could win, that report is provisional and the final one follows
// a group later.
module rre_peak #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // lane sums and the first lag of their group
  input  logic                         sum_valid,
  input  logic [LANES-1:0][35:0]       sum_i,
  input  logic [LANES-1:0][35:0]       sum_q,
  input  logic [7:0]                   group_base,

  // guard exclusion
  input  logic [3:0]                   guard,
  input  logic                         found_add,
  input  logic [6:0]                   found_lag,
  input  logic                         found_clear,

  // pass result
  output logic                         result_valid,
  output logic                         result_final,
  output logic                         result_last,
  output logic [6:0]                   result_lag,
  output logic [23:0]                  result_peak,
  output logic [34:0]                  result_abs_i,
  output logic [34:0]                  result_abs_q,
  output logic                         result_negative_i,
  output logic                         result_negative_q,
  output logic [16:0][23:0]            snapshot
);

  localparam int GROUPS      = (129 + LANES - 1) / LANES;
  localparam int LAST_BASE   = LANES * (GROUPS - 1);
  localparam int REPORT_BASE = LANES * (127 / LANES);
  localparam int SPAN        = 17 + LANES;
  localparam int FOUND_SLOTS = 3;

  // magnitude stage 1, absolute values
  logic                          abs_valid;
  logic [7:0]                    abs_base;
  logic [LANES-1:0][34:0]        abs_i;
  logic [LANES-1:0][34:0]        abs_q;
  logic [LANES-1:0]              negative_i;
  logic [LANES-1:0]              negative_q;
  logic                          abs_clk;

  // magnitude stage 2, larger part and half the smaller
  logic                          order_valid;
  logic [7:0]                    order_base;
  logic [LANES-1:0][34:0]        larger;
  logic [LANES-1:0][33:0]        half_smaller;
  logic                          order_clk;

  // magnitude stage 3
  logic                          magnitude_valid;
  logic [7:0]                    magnitude_base;
  logic [LANES-1:0][23:0]        magnitude;
  logic [LANES-1:0]              eligible;
  logic                          magnitude_clk;

  // history of the 17 lags before the current group
  logic [16:0][23:0]             history;
  logic [34:0]                   held_abs_i;
  logic [34:0]                   held_abs_q;
  logic                          held_negative_i;
  logic                          held_negative_q;
  logic                          history_clk;

  // compare cycle
  logic [SPAN-1:0][23:0]         span;
  logic                          first_group;
  logic [23:0]                   best_before;
  logic [LANES-1:0][23:0]        position_m;
  logic [LANES-1:0][23:0]        position_next;
  logic [LANES-1:0][8:0]         position_lag;
  logic [LANES-1:0]              candidate;
  logic [LANES-1:0]              wins;
  logic                          any_win;
  logic [23:0]                   win_m;
  logic [6:0]                    win_lag;
  logic [34:0]                   win_abs_i;
  logic [34:0]                   win_abs_q;
  logic                          win_negative_i;
  logic                          win_negative_q;
  logic [16:0][23:0]             win_snapshot;
  logic                          best_enable;
  logic                          best_clk;
  logic                          snapshot_clk;

  // found responders of the slot
  logic [FOUND_SLOTS-1:0]        found_valid;
  logic [FOUND_SLOTS-1:0][6:0]   found_lags;
  logic [1:0]                    found_count;

  // reporting
  logic                          report_pending;
  logic                          report_last;
  logic                          pending_eligible;

  // distance test |lag - F| > guard against every responder already found
  function automatic logic clear_of_found(
    input logic [8:0]                      lag,
    input logic [FOUND_SLOTS-1:0]          valid,
    input logic [FOUND_SLOTS-1:0][6:0]     lags,
    input logic [3:0]                      distance
  );
    logic signed [9:0] difference;
    logic              clear;
    clear = 1'b1;
    for (int slot = 0; slot < FOUND_SLOTS; slot++) begin
      difference = $signed({lag[8], lag}) - $signed({3'b000, lags[slot]});
      if (valid[slot] && difference <= $signed({6'b0, distance}) && difference >= -$signed({6'b0, distance})) begin
        clear = 1'b0;
      end
    end
    return clear;
  endfunction

  // |x| with the carry of the negation split at bit 18
  function automatic logic [34:0] absolute(input logic [35:0] x);
    logic [17:0] low;
    logic [16:0] high;
    if (!x[35]) begin
      return x[34:0];
    end
    low  = ~x[17:0] + 18'd1;
    high = ~x[34:18] + {16'd0, x[17:0] == 18'd0};
    return {high, low};
  endfunction

  // a >= b by halves
  function automatic logic at_least(input logic [34:0] a, input logic [34:0] b);
    return (a[34:18] > b[34:18]) || ((a[34:18] == b[34:18]) && (a[17:0] >= b[17:0]));
  endfunction

  // (larger + half the smaller) >> 11, with the carry from the low 11 bits
  // choosing between two sums of the upper bits
  function automatic logic [23:0] magnitude_of(input logic [34:0] a, input logic [33:0] half_b);
    logic        carry;
    logic [23:0] high;
    logic [23:0] high_plus;
    carry     = ({1'b0, a[10:0]} + {1'b0, half_b[10:0]}) > 12'h7ff;
    high      = a[34:11] + {1'b0, half_b[33:11]};
    high_plus = a[34:11] + {1'b0, half_b[33:11]} + 24'd1;
    return carry ? high_plus : high;
  endfunction

  // magnitude stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
    end else begin
      abs_valid <= sum_valid;
    end
  end

  rre_clock_gate u_abs_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (abs_clk)
  );

  always_ff @(posedge abs_clk) begin
    abs_base <= group_base;
    for (int lane = 0; lane < LANES; lane++) begin
      abs_i[lane]      <= absolute(sum_i[lane]);
      abs_q[lane]      <= absolute(sum_q[lane]);
      negative_i[lane] <= sum_i[lane][35];
      negative_q[lane] <= sum_q[lane][35];
    end
  end

  // magnitude stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= abs_valid;
    end
  end

  rre_clock_gate u_order_gate (
    .clk     (clk),
    .enable  (abs_valid),
    .scan_en (scan_en),
    .gclk    (order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_base <= abs_base;
    for (int lane = 0; lane < LANES; lane++) begin
      if (at_least(abs_i[lane], abs_q[lane])) begin
        larger[lane]       <= abs_i[lane];
        half_smaller[lane] <= abs_q[lane][34:1];
      end else begin
        larger[lane]       <= abs_q[lane];
        half_smaller[lane] <= abs_i[lane][34:1];
      end
    end
  end

  // magnitude stage 3, and the guard test of the positions for the compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= order_valid;
    end
  end

  rre_clock_gate u_magnitude_gate (
    .clk     (clk),
    .enable  (order_valid),
    .scan_en (scan_en),
    .gclk    (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude_base <= order_base;
    for (int lane = 0; lane < LANES; lane++) begin
      magnitude[lane] <= magnitude_of(larger[lane], half_smaller[lane]);
      eligible[lane]  <= clear_of_found({1'b0, order_base} - 9'd1 + 9'(lane), found_valid, found_lags, guard);
    end
  end

  // compare cycle, where position p judges lag base - 1 + p
  always_comb begin
    for (int index = 0; index < 17; index++) begin
      span[index] = history[index];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      span[17 + lane] = magnitude[lane];
    end
  end

  assign first_group = magnitude_base == 8'd0;
  assign best_before = first_group ? 24'd0 : result_peak;

  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      position_m[position]    = span[16 + position];
      position_next[position] = span[17 + position];
      position_lag[position]  = {1'b0, magnitude_base} - 9'd1 + 9'(position);
      candidate[position]     = ~position_lag[position][8]
                              & (position_lag[position] <= 9'd127)
                              & eligible[position]
                              & (position_m[position] > position_next[position]);
    end
  end

  // the earlier lag wins a tie, and the running maximum is the earliest
  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      wins[position] = candidate[position] & (position_m[position] > best_before);
      for (int other = 0; other < LANES; other++) begin
        if (other < position && candidate[other] && !(position_m[position] > position_m[other])) begin
          wins[position] = 1'b0;
        end
        if (other > position && candidate[other] && !(position_m[position] >= position_m[other])) begin
          wins[position] = 1'b0;
        end
      end
    end
  end

  assign any_win = |wins;

  always_comb begin
    win_m          = '0;
    win_lag        = '0;
    win_abs_i      = '0;
    win_abs_q      = '0;
    win_negative_i = 1'b0;
    win_negative_q = 1'b0;
    win_snapshot   = '0;
    for (int position = 0; position < LANES; position++) begin
      if (wins[position]) begin
        win_m   |= position_m[position];
        win_lag |= position_lag[position][6:0];
        for (int index = 0; index < 17; index++) begin
          win_snapshot[index] |= span[position + index];
        end
        if (position == 0) begin
          win_abs_i      |= held_abs_i;
          win_abs_q      |= held_abs_q;
          win_negative_i |= held_negative_i;
          win_negative_q |= held_negative_q;
        end else begin
          win_abs_i      |= abs_i[position - 1];
          win_abs_q      |= abs_q[position - 1];
          win_negative_i |= negative_i[position - 1];
          win_negative_q |= negative_q[position - 1];
        end
      end
    end
  end

  // history and the held last lag
  rre_clock_gate u_history_gate (
    .clk     (clk),
    .enable  (magnitude_valid),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int index = 0; index < 17; index++) begin
      history[index] <= span[LANES + index];
    end
    held_abs_i      <= abs_i[LANES-1];
    held_abs_q      <= abs_q[LANES-1];
    held_negative_i <= negative_i[LANES-1];
    held_negative_q <= negative_q[LANES-1];
  end

  // running maximum, cleared by the first group of a pass
  assign best_enable = magnitude_valid & (any_win | first_group);

  rre_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (best_enable),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    result_peak       <= win_m;
    result_lag        <= win_lag;
    result_abs_i      <= win_abs_i;
    result_abs_q      <= win_abs_q;
    result_negative_i <= win_negative_i;
    result_negative_q <= win_negative_q;
  end

  rre_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (magnitude_valid & any_win),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= win_snapshot;
  end

  // responders found in the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid <= '0;
      found_lags  <= '0;
      found_count <= 2'd0;
    end else if (found_clear) begin
      found_valid <= '0;
      found_count <= 2'd0;
    end else if (found_add && found_count < 2'(FOUND_SLOTS)) begin
      found_valid[found_count] <= 1'b1;
      found_lags[found_count]  <= found_lag;
      found_count              <= found_count + 2'd1;
    end
  end

  // report after the group holding lag 127 and after the group holding lag 128
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_pending <= 1'b0;
      report_last    <= 1'b0;
    end else begin
      report_pending <= magnitude_valid
                      & ((magnitude_base == 8'(REPORT_BASE)) | (magnitude_base == 8'(LAST_BASE)));
      report_last    <= magnitude_valid & (magnitude_base == 8'(LAST_BASE));
    end
  end

  // lag 127 is still open when m(128) belongs to the next group
  assign pending_eligible = clear_of_found(9'd127, found_valid, found_lags, guard);

  assign result_valid = report_pending;
  assign result_last  = report_last;
  assign result_final = report_last | ~(pending_eligible & (history[16] > result_peak));

endmodule
