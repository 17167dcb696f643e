// Streams the residual taps of each pass from the process set into a 16-entry
// tap window that feeds the lanes. Each tap is corrected as its data arrives,
// two cycles after the read, and written back the cycle after if the
// correction changed it. Reads run ahead of the lanes, also into the next
// pass, but stop at the first corrected tap until the sequencer opens the
// correction. Scaling operations take the lanes in any cycle and load the
// correction table with their results.
module rre_tap_fetch #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // pass control
  input  logic                         round_start,
  input  logic                         pass_start,
  input  logic [3:0]                   pass_slot,
  input  logic                         pass_correct,
  input  logic [6:0]                   correct_lag,
  input  logic                         correct_open,
  output logic                         read_idle,
  output logic                         write_idle,
  output logic                         issue_idle,

  // template, entry k is {TQ[k], TI[k]}
  input  logic [7:0][31:0]             template_taps,

  // scaling operations
  input  logic                         scale_valid,
  input  logic                         scale_amplitude,
  input  logic [1:0]                   scale_round,
  input  logic [15:0]                  scale_r_i,
  input  logic [15:0]                  scale_r_q,
  input  logic [15:0]                  scale_recip,

  // store, process set
  output logic                         rd_en,
  output logic [1:0]                   rd_bank,
  output logic [8:0]                   rd_addr,
  input  logic [31:0]                  rd_data,
  output logic                         wr_en,
  output logic [1:0]                   wr_bank,
  output logic [8:0]                   wr_addr,
  output logic [31:0]                  wr_data,

  // lanes
  output logic                         op_valid,
  output logic                         op_accumulate,
  output logic                         op_first,
  output logic                         op_last,
  output logic [LANES-1:0][16:0]       lane_t_i,
  output logic [LANES-1:0][15:0]       lane_t_q,
  output logic [LANES-1:0][15:0]       lane_r_i,
  output logic [LANES-1:0][15:0]       lane_r_q,
  input  logic [LANES-1:0][31:0]       product_ti_ri,
  input  logic [LANES-1:0][31:0]       product_tq_rq,
  input  logic [LANES-1:0][31:0]       product_ti_rq,
  input  logic [LANES-1:0][31:0]       product_tq_ri,

  // first lag of the group whose last operation was issued most recently
  output logic [7:0]                   group_base,

  // first lane operation of a slot's first pass
  output logic                         slot_begin
);

  localparam int GROUPS     = (129 + LANES - 1) / LANES;
  localparam int LAST_BASE  = LANES * (GROUPS - 1);
  localparam int ROUNDS     = (8 + LANES - 1) / LANES;

  // reader
  logic                    reading;
  logic [3:0]              read_slot;
  logic                    read_correct;
  logic [7:0]              read_tap;
  logic [5:0]              read_position;
  logic [5:0]              read_ahead;
  logic                    window_space;
  logic                    correction_allows;
  logic                    fetch;
  logic                    fetch_zero;
  logic [7:0]              correct_offset;
  logic                    fetch_hit;

  // request and the two cycles to the data
  logic                    request_valid;
  logic                    request_zero;
  logic                    request_hit;
  logic [2:0]              request_index;
  logic [3:0]              request_entry;
  logic                    delay_valid;
  logic                    delay_zero;
  logic                    delay_hit;
  logic [2:0]              delay_index;
  logic [3:0]              delay_entry;
  logic [1:0]              delay_bank;
  logic [8:0]              delay_addr;
  logic                    data_valid;
  logic                    data_zero;
  logic                    data_hit;
  logic [31:0]             data_correction;
  logic [3:0]              data_entry;
  logic [1:0]              data_bank;
  logic [8:0]              data_addr;

  // correction
  logic [7:0][31:0]        table_entries;
  logic [31:0]             correction;
  logic [15:0]             corrected_i;
  logic [15:0]             corrected_q;
  logic [31:0]             window_word;
  logic [5:0]              written;
  logic                    write_back_clk;

  // window
  logic [15:0][31:0]       window;
  logic [15:0]             window_clk;

  // issue
  logic [7:0]              issue_lag;
  logic [2:0]              issue_tap;
  logic [5:0]              issue_position;
  logic [7:0]              issue_need;
  logic [7:0]              issue_limit;
  logic [7:0]              issue_reach;
  logic [5:0]              usable;
  logic [5:0]              written_ahead;
  logic                    correlate;
  logic [3:0]              window_base;

  // table loading, three cycles behind the scaling operation
  logic [2:0]              scale_stage_valid;
  logic [2:0][1:0]         scale_stage_round;
  logic [ROUNDS-1:0]       table_clk;
  logic [LANES-1:0][31:0]  scaled_i;
  logic [LANES-1:0][31:0]  scaled_q;

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end
    if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // product >>> 12, saturated to 16 bits
  function automatic logic [15:0] scale_down(input logic [19:0] shifted);
    if (!shifted[19] && shifted[18:15] != 4'b0000) begin
      return 16'h7fff;
    end
    if (shifted[19] && shifted[18:15] != 4'b1111) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // reader
  assign read_ahead        = read_position - issue_position;
  assign window_space      = read_ahead < 6'd16;
  assign correction_allows = !read_correct || (read_tap < {1'b0, correct_lag}) || correct_open;
  assign fetch             = reading && window_space && correction_allows;
  assign fetch_zero        = (read_slot == 4'd15) && read_tap[7];
  assign correct_offset    = read_tap - {1'b0, correct_lag};
  assign fetch_hit         = read_correct && !fetch_zero
                           && (read_tap >= {1'b0, correct_lag}) && (correct_offset < 8'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      read_slot     <= 4'd0;
      read_correct  <= 1'b0;
      read_tap      <= 8'd0;
      read_position <= 6'd0;
    end else begin
      if (round_start) begin
        read_position <= 6'd0;
      end else if (fetch) begin
        read_position <= read_position + 6'd1;
      end
      if (pass_start) begin
        reading      <= 1'b1;
        read_slot    <= pass_slot;
        read_correct <= pass_correct;
        read_tap     <= 8'd0;
      end else if (fetch) begin
        read_tap <= read_tap + 8'd1;
        if (read_tap == 8'd135) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign read_idle = !reading;

  // registered request to the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_zero  <= 1'b0;
      request_hit   <= 1'b0;
      request_index <= 3'd0;
      request_entry <= 4'd0;
      rd_en         <= 1'b0;
      rd_bank       <= 2'd0;
      rd_addr       <= 9'd0;
    end else begin
      request_valid <= fetch;
      rd_en         <= fetch && !fetch_zero;
      if (fetch) begin
        request_zero  <= fetch_zero;
        request_hit   <= fetch_hit;
        request_index <= correct_offset[2:0];
        request_entry <= read_position[3:0];
        rd_bank       <= read_tap[1:0];
        rd_addr       <= {read_slot, 5'd0} + {3'd0, read_tap[7:2]};
      end
    end
  end

  // wait for the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      delay_valid <= request_valid;
      data_valid  <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay_zero      <= request_zero;
    delay_hit       <= request_hit;
    delay_index     <= request_index;
    delay_entry     <= request_entry;
    delay_bank      <= rd_bank;
    delay_addr      <= rd_addr;
    data_zero       <= delay_zero;
    data_hit        <= delay_hit;
    data_correction <= table_entries[delay_index];
    data_entry      <= delay_entry;
    data_bank       <= delay_bank;
    data_addr       <= delay_addr;
  end

  // corrected tap, with d[k] chosen a cycle ahead
  assign correction  = data_correction;
  assign corrected_i = sat16(17'($signed(rd_data[15:0])) - 17'($signed(correction[15:0])));
  assign corrected_q = sat16(17'($signed(rd_data[31:16])) - 17'($signed(correction[31:16])));

  always_comb begin
    if (data_zero) begin
      window_word = 32'd0;
    end else if (data_hit) begin
      window_word = {corrected_q, corrected_i};
    end else begin
      window_word = rd_data;
    end
  end

  // only corrected taps change, so only they are written back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en   <= 1'b0;
      written <= 6'd0;
    end else begin
      wr_en <= data_valid && data_hit;
      if (round_start) begin
        written <= 6'd0;
      end else if (data_valid) begin
        written <= written + 6'd1;
      end
    end
  end

  rre_clock_gate u_write_back_gate (
    .clk     (clk),
    .enable  (data_valid && data_hit),
    .scan_en (scan_en),
    .gclk    (write_back_clk)
  );

  always_ff @(posedge write_back_clk) begin
    wr_bank <= data_bank;
    wr_addr <= data_addr;
    wr_data <= window_word;
  end

  assign write_idle = !(request_valid || delay_valid || data_valid || wr_en);

  // tap window, one clock gate per entry
  for (genvar entry = 0; entry < 16; entry++) begin : g_window
    rre_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (data_valid && (data_entry == 4'(entry))),
      .scan_en (scan_en),
      .gclk    (window_clk[entry])
    );

    always_ff @(posedge window_clk[entry]) begin
      window[entry] <= window_word;
    end
  end

  // The group at issue_lag needs taps up to issue_lag + issue_tap + LANES - 1
  // at template tap issue_tap, and never a tap past 135.
  assign issue_need  = 8'(issue_tap) + 8'(LANES - 1);
  assign issue_limit = 8'd135 - issue_lag;
  assign issue_reach = (issue_need < issue_limit) ? issue_need : issue_limit;

  // a tap can be issued in the cycle it enters the window
  assign usable        = written + {5'd0, data_valid};
  assign written_ahead = usable - issue_position;
  assign correlate     = ({2'b00, written_ahead} > issue_reach) && !scale_valid;
  assign window_base   = issue_position[3:0] + 4'(issue_tap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_lag      <= 8'd0;
      issue_tap      <= 3'd0;
      issue_position <= 6'd0;
      group_base     <= 8'd0;
    end else if (round_start) begin
      issue_lag      <= 8'd0;
      issue_tap      <= 3'd0;
      issue_position <= 6'd0;
    end else if (correlate) begin
      issue_tap <= issue_tap + 3'd1;
      if (issue_tap == 3'd7) begin
        group_base <= issue_lag;
        if (issue_lag == 8'(LAST_BASE)) begin
          issue_lag      <= 8'd0;
          issue_position <= issue_position + 6'(136 - LAST_BASE);
        end else begin
          issue_lag      <= issue_lag + 8'(LANES);
          issue_position <= issue_position + 6'(LANES);
        end
      end
    end
  end

  assign issue_idle = (issue_lag == 8'd0) && (issue_tap == 3'd0);

  // the reader is still in the pass whose first group is being issued
  assign slot_begin = correlate && (issue_lag == 8'd0) && (issue_tap == 3'd0) && !read_correct;

  // lane operations
  assign op_valid      = correlate || scale_valid;
  assign op_accumulate = correlate;
  assign op_first      = issue_tap == 3'd0;
  assign op_last       = issue_tap == 3'd7;

  always_comb begin
    logic [3:0]  lane_entry;
    logic [31:0] lane_word;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry = window_base + 4'(lane);
      lane_word  = (data_valid && data_entry == lane_entry) ? window_word : window[lane_entry];
      if (scale_valid) begin
        lane_r_i[lane] = scale_r_i;
        lane_r_q[lane] = scale_r_q;
        if (scale_amplitude) begin
          lane_t_i[lane] = {1'b0, scale_recip};
          lane_t_q[lane] = 16'd0;
        end else begin
          // T * a as conj(T') * a with T' = (TI, -TQ)
          lane_t_i[lane] = '0;
          lane_t_q[lane] = '0;
          for (int round = 0; round < ROUNDS; round++) begin
            if (scale_round == 2'(round) && lane + LANES * round < 8) begin
              lane_t_i[lane] = {template_taps[lane + LANES * round][15], template_taps[lane + LANES * round][15:0]};
              lane_t_q[lane] = 16'(-template_taps[lane + LANES * round][31:16]);
            end
          end
        end
      end else begin
        lane_r_i[lane] = lane_word[15:0];
        lane_r_q[lane] = lane_word[31:16];
        lane_t_i[lane] = {template_taps[issue_tap][15], template_taps[issue_tap][15:0]};
        lane_t_q[lane] = template_taps[issue_tap][31:16];
      end
    end
  end

  // correction table, loaded when the template rounds leave the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_stage_valid <= 3'b000;
      scale_stage_round <= '0;
    end else begin
      scale_stage_valid <= {scale_stage_valid[1:0], scale_valid && !scale_amplitude};
      scale_stage_round <= {scale_stage_round[1:0], scale_round};
    end
  end

  // d = T * a from the lane's real products
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scaled_i[lane] = product_ti_ri[lane] + product_tq_rq[lane];
      scaled_q[lane] = product_ti_rq[lane] - product_tq_ri[lane];
    end
  end

  for (genvar round = 0; round < ROUNDS; round++) begin : g_table
    rre_clock_gate u_round_gate (
      .clk     (clk),
      .enable  (scale_stage_valid[2] && (scale_stage_round[2] == 2'(round))),
      .scan_en (scan_en),
      .gclk    (table_clk[round])
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
      if (lane + LANES * round < 8) begin : g_used
        always_ff @(posedge table_clk[round]) begin
          table_entries[lane + LANES * round] <= {scale_down(scaled_q[lane][31:12]),
                                                  scale_down(scaled_i[lane][31:12])};
        end
      end
    end
  end

endmodule
