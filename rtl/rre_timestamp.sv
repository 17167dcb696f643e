// First-path time of a found responder, worked out in the background during
// the next pass. A job copies the peak's 17-lag snapshot, forms the edge
// threshold with an 8-step shift-and-add, walks back one lag a cycle, divides
// for the 6-bit fraction one quotient bit a cycle and adds the slot start.
// The record then waits for the slot's next pass to decide its further flag
// and goes into the record FIFO.
module rre_timestamp (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // job, at the decision of the pass that found the responder
  input  logic                job_start,
  input  logic [6:0]          job_lag,
  input  logic [3:0]          job_slot,
  input  logic [1:0]          job_responder,
  input  logic [3:0]          job_round,
  input  logic [31:0]         job_slot_time,
  input  logic [16:0][23:0]   snapshot,
  input  logic [23:0]         noise_thr,
  input  logic [7:0]          edge_frac,

  // decision of the slot's next pass
  input  logic                resolve,
  input  logic                resolve_further,

  output logic [3:0]          record_count,
  output logic [63:0]         m_res_tdata,
  output logic                m_res_tvalid,
  input  logic                m_res_tready
);

  typedef enum logic [3:0] {
    IDLE,
    FRACTION,
    THRESHOLD,
    WALK,
    SETUP,
    DIVIDE,
    TIME_LOW,
    TIME_HIGH,
    DONE
  } state_t;

  state_t             state;
  logic [2:0]         step;
  logic               work_clk;
  logic               copy_clk;

  // job data
  logic [16:0][23:0]  lags;
  logic [6:0]         peak_lag;
  logic [3:0]         slot;
  logic [1:0]         responder;
  logic [3:0]         round_number;
  logic [31:0]        slot_time;

  // edge search
  logic [23:0]        peak;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0]        fraction_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]        fraction;
  logic [7:0]         fraction_bits;
  logic [23:0]        threshold;
  logic [23:0]        threshold_next;
  logic [4:0]         walked;
  logic [4:0]         walk_limit;
  logic [23:0]        low;
  logic [23:0]        high;
  logic [6:0]         edge_lag;
  logic               clipped;

  // divider
  logic [23:0]        remainder;
  logic [24:0]        difference;
  logic [23:0]        divisor;
  logic [5:0]         quotient;

  // time
  logic [12:0]        offset;
  logic [16:0]        time_low_sum;
  logic [31:0]        first_path_time;

  // record
  logic               waiting;
  logic               further;
  logic               push;
  logic [63:0]        record;

  assign peak = lags[16];

  // job copy of the snapshot and fields
  rre_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (job_start),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    lags         <= snapshot;
    peak_lag     <= job_lag;
    slot         <= job_slot;
    responder    <= job_responder;
    round_number <= job_round;
    slot_time    <= job_slot_time;
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= 3'd0;
    end else if (job_start) begin
      state <= FRACTION;
      step  <= 3'd0;
    end else begin
      case (state)
        FRACTION: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            state <= THRESHOLD;
          end
        end
        THRESHOLD: begin
          state <= WALK;
        end
        WALK: begin
          if (walked == walk_limit) begin
            state <= TIME_LOW;
          end else if (low < threshold) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= DIVIDE;
          step  <= 3'd0;
        end
        DIVIDE: begin
          step <= step + 3'd1;
          if (step == 3'd5) begin
            state <= TIME_LOW;
          end
        end
        TIME_LOW: begin
          state <= TIME_HIGH;
        end
        TIME_HIGH: begin
          state <= DONE;
        end
        DONE: begin
          if (push) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // working registers are clocked only while a job runs
  rre_clock_gate u_work_gate (
    .clk     (clk),
    .enable  (job_start || (state != IDLE && state != DONE)),
    .scan_en (scan_en),
    .gclk    (work_clk)
  );

  // P * EDGE_FRAC >> 8, low bit first
  assign fraction_sum = {1'b0, fraction} + (fraction_bits[0] ? {1'b0, peak} : 25'd0);

  // min(P, max(NOISE_THR, fraction)), with the three compares side by side
  always_comb begin
    if (fraction < noise_thr) begin
      threshold_next = (noise_thr > peak) ? peak : noise_thr;
    end else begin
      threshold_next = (fraction > peak) ? peak : fraction;
    end
  end

  // restoring division, one quotient bit a cycle, where the sign of the
  // difference is the compare
  assign difference = {remainder, 1'b0} - {1'b0, divisor};

  always_ff @(posedge work_clk) begin
    if (job_start) begin
      fraction      <= 24'd0;
      fraction_bits <= edge_frac;
      walked        <= 5'd0;
      clipped       <= 1'b0;
      walk_limit    <= (job_lag > 7'd16) ? 5'd16 : job_lag[4:0];
    end else begin
      case (state)
        FRACTION: begin
          fraction      <= fraction_sum[24:1];
          fraction_bits <= {1'b0, fraction_bits[7:1]};
        end
        THRESHOLD: begin
          threshold <= threshold_next;
          low       <= lags[15];
          high      <= lags[16];
        end
        // walk back from lag Lp - 1 to max(0, Lp - 16), with m(L) in low
        WALK: begin
          if (walked == walk_limit) begin
            clipped  <= 1'b1;
            edge_lag <= peak_lag - 7'(walk_limit);
          end else if (low < threshold) begin
            edge_lag <= peak_lag - 7'(walked);
          end else begin
            walked <= walked + 5'd1;
            high   <= low;
            low    <= lags[4'(5'd14 - walked)];
          end
        end
        SETUP: begin
          remainder <= threshold - low;
          divisor   <= high - low;
          quotient  <= 6'd0;
        end
        DIVIDE: begin
          if (!difference[24]) begin
            remainder <= difference[23:0];
            quotient  <= {quotient[4:0], 1'b1};
          end else begin
            remainder <= {remainder[22:0], 1'b0};
            quotient  <= {quotient[4:0], 1'b0};
          end
        end
        TIME_LOW: begin
          time_low_sum <= {1'b0, slot_time[15:0]} + {4'd0, offset};
        end
        TIME_HIGH: begin
          first_path_time <= {slot_time[31:16] + {15'd0, time_low_sum[16]}, time_low_sum[15:0]};
        end
        default: begin
        end
      endcase
    end
  end

  // 64 (E - 1) + q, or 64 E when clipped
  assign offset = clipped ? {edge_lag, 6'd0} : ({edge_lag - 7'd1, 6'd0} + {7'd0, quotient});

  // the further flag comes with the next decision of the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      further <= 1'b0;
    end else if (push) begin
      waiting <= 1'b0;
    end else if (resolve) begin
      waiting <= 1'b1;
      further <= resolve_further;
    end
  end

  assign push   = (state == DONE) && (resolve || waiting);
  assign record = {4'd0, clipped, (resolve ? resolve_further : further), responder, slot, round_number,
                   peak[23:8], first_path_time};

  rre_record_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_data    (record),
    .count        (record_count),
    .m_res_tdata  (m_res_tdata),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready)
  );

  /* verilator lint_off SYNCASYNCNET */
  job_after_push: assert property (@(posedge clk) disable iff (!rst_n)
    job_start |-> (state == IDLE || push));
  /* verilator lint_on SYNCASYNCNET */

endmodule
