// Round, slot and pass control. A take copies the committed configuration
// into shadows, and each pass result from the peak unit then either starts
// the next pass of the slot, with its timestamp job and the template scaling,
// or moves on to the next slot. A provisional result that already clears
// DETECT_THR starts the next pass early, whose reads wait before that peak lag
// until the final result confirms it. The set is released once slot 15 is
// decided and its write-backs are done.
module rre_sequencer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_q_n,
  input  logic                   scan_en,

  // ingest
  input  logic                   round_ready,
  output logic                   take,

  // committed configuration
  input  logic                   cfg_enable,
  input  logic [7:0][31:0]       cfg_template,
  input  logic [23:0]            cfg_detect_thr,
  input  logic [23:0]            cfg_noise_thr,
  input  logic [7:0]             cfg_edge_frac,
  input  logic [3:0]             cfg_guard,
  input  logic [15:0]            cfg_recip,
  input  logic [4:0]             cfg_amp_shift,
  input  logic [31:0]            cfg_slot_base,
  input  logic [31:0]            cfg_slot_pitch,

  // shadows used by the other units
  output logic [7:0][31:0]       template_taps,
  output logic [23:0]            noise_thr,
  output logic [7:0]             edge_frac,
  output logic [3:0]             guard,

  // tap fetch
  output logic                   round_start,
  output logic                   pass_start,
  output logic [3:0]             pass_slot,
  output logic                   pass_correct,
  output logic [6:0]             correct_lag,
  output logic                   correct_open,
  input  logic                   read_idle,
  input  logic                   write_idle,
  input  logic                   issue_idle,
  input  logic                   slot_begin,
  output logic                   scale_valid,
  output logic                   scale_amplitude,
  output logic [1:0]             scale_round,
  output logic [15:0]            scale_r_i,
  output logic [15:0]            scale_r_q,
  output logic [15:0]            scale_recip,
  input  logic [16:0]            amplitude_i,
  input  logic [16:0]            amplitude_q,

  // peak
  input  logic                   result_valid,
  input  logic                   result_final,
  input  logic                   result_last,
  input  logic [6:0]             result_lag,
  input  logic [23:0]            result_peak,
  input  logic [34:0]            result_abs_i,
  input  logic [34:0]            result_abs_q,
  input  logic                   result_negative_i,
  input  logic                   result_negative_q,
  output logic                   found_add,
  output logic [6:0]             found_lag,
  output logic                   found_clear,

  // timestamp
  output logic                   job_start,
  output logic [6:0]             job_lag,
  output logic [3:0]             job_slot,
  output logic [1:0]             job_responder,
  output logic [3:0]             job_round,
  output logic [31:0]            job_slot_time,
  output logic                   resolve,
  output logic                   resolve_further,
  input  logic [3:0]             record_count,

  // status, sampled in clk_cfg
  output logic                   ev_done,
  output logic                   st_busy,
  output logic [15:0]            round_count,
  output logic [15:0]            perf_slot_max,
  output logic [19:0]            perf_round
);

  localparam int ROUNDS = (8 + LANES - 1) / LANES;

  // round
  logic                 busy;
  logic                 finishing;
  logic                 release_round;
  logic [3:0]           takes;
  logic [3:0]           round_number;
  logic                 shadow_clk;

  // shadows
  logic [23:0]          detect_thr;
  logic [15:0]          recip;
  logic [4:0]           amp_shift;
  logic [31:0]          slot_pitch;

  // next pass to read, offered by a decision or held until the reader is free
  logic                 next_valid;
  logic [3:0]           next_slot;
  logic [1:0]           next_pass;
  logic                 offer_valid;
  logic [3:0]           offer_slot;
  logic [1:0]           offer_pass;
  logic                 launch_valid;
  logic [3:0]           launch_slot;
  logic [1:0]           launch_pass;
  logic [3:0]           records_owed;
  logic                 record_room;

  // pass awaiting its result
  logic [3:0]           decide_slot;
  logic [1:0]           decide_pass;
  logic                 decided;
  logic                 continues;
  logic                 speculating;
  logic [6:0]           speculated_lag;
  logic                 found;
  logic                 draining;
  logic                 reported;
  logic                 decide_now;
  logic                 speculate_now;
  logic                 continue_now;
  logic                 restart_now;

  // slot start time, updated in two halves
  logic [31:0]          slot_time;
  logic                 slot_time_high;
  logic                 slot_time_carry;

  // scaling
  logic                 scale_start;
  logic                 scaling;
  logic [2:0]           scale_step;
  logic [15:0]          scaled_i;
  logic [15:0]          scaled_q;
  logic [15:0]          amplitude_held_i;
  logic [15:0]          amplitude_held_q;
  logic [15:0]          amplitude_now_i;
  logic [15:0]          amplitude_now_q;
  logic                 scale_clk;
  logic                 table_ready;
  logic                 confirmed;

  // performance
  logic [19:0]          round_cycles;
  logic [15:0]          slot_cycles;
  logic [15:0]          slot_longest;
  logic                 slot_counting;
  logic [15:0]          slot_longest_final;
  logic                 done_second;

  // c >>> AMP_SHIFT, saturated to 16 bits, from |c| and its sign. A negative
  // c shifts to -ceil(|c| / 2^s), so only the shifted value is negated.
  function automatic logic [15:0] amplitude_shift(
    input logic [34:0] magnitude,
    input logic        negative,
    input logic [4:0]  shift
  );
    logic [34:0] shifted;
    logic        remainder;
    logic        beyond;
    shifted   = magnitude >> shift;
    remainder = (magnitude & ~(35'h7ffffffff << shift)) != 35'd0;
    beyond     = shifted[34:15] != 20'd0;
    if (!negative) begin
      return beyond ? 16'h7fff : {1'b0, shifted[14:0]};
    end
    if (beyond && (shifted[34:15] != 20'd1 || shifted[14:0] != 15'd0 || remainder)) begin
      return 16'h8000;
    end
    return ~shifted[15:0] + {15'd0, !remainder};
  endfunction

  // product >>> 15, saturated to 16 bits
  function automatic logic [15:0] amplitude_scale(input logic [16:0] shifted);
    if (shifted[16] != shifted[15]) begin
      return shifted[16] ? 16'h8000 : 16'h7fff;
    end
    return shifted[15:0];
  endfunction

  // take
  assign take = !busy && round_ready && cfg_enable;

  rre_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  // shadows start from the register defaults
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      template_taps <= '0;
      detect_thr    <= 24'h001000;
      noise_thr     <= 24'h000400;
      edge_frac     <= 8'h80;
      guard         <= 4'd2;
      recip         <= 16'h4000;
      amp_shift     <= 5'd19;
      slot_pitch    <= 32'h00002000;
      round_number  <= 4'd0;
    end else begin
      template_taps <= cfg_template;
      detect_thr    <= cfg_detect_thr;
      noise_thr     <= cfg_noise_thr;
      edge_frac     <= cfg_edge_frac;
      guard         <= cfg_guard;
      recip         <= cfg_recip;
      amp_shift     <= cfg_amp_shift;
      slot_pitch    <= cfg_slot_pitch;
      round_number  <= takes;
    end
  end

  assign scale_recip = recip;

  // pass results
  assign found         = result_peak > detect_thr;
  assign reported      = result_valid && !draining;
  assign decide_now    = reported && !decided && result_final;
  assign speculate_now = reported && !decided && !result_final && !speculating
                       && found && (decide_pass != 2'd3);
  assign continue_now  = found && (decide_pass != 2'd3);
  assign restart_now   = decide_now && continue_now && speculating && (result_lag != speculated_lag);

  assign found_add       = decide_now && continue_now;
  assign found_lag       = result_lag;
  assign found_clear     = decide_now && !continue_now;
  assign job_start       = decide_now && continue_now;
  assign job_lag         = result_lag;
  assign job_slot        = decide_slot;
  assign job_responder   = decide_pass;
  assign job_round       = round_number;
  assign job_slot_time   = slot_time;
  assign resolve         = decide_now && (decide_pass != 2'd0);
  assign resolve_further = found;

  assign scale_start = speculate_now || restart_now || (decide_now && continue_now && !speculating);

  // a decision may start the next pass in its own cycle
  assign offer_valid = speculate_now
                     || (decide_now && continue_now && !speculating)
                     || (decide_now && !continue_now && (decide_pass != 2'd3) && (decide_slot != 4'd15));
  assign offer_slot  = continue_now ? decide_slot : decide_slot + 4'd1;
  assign offer_pass  = continue_now ? decide_pass + 2'd1 : 2'd0;

  assign launch_valid = next_valid || offer_valid;
  assign launch_slot  = next_valid ? next_slot : offer_slot;
  assign launch_pass  = next_valid ? next_pass : offer_pass;

  // Records to be pushed up to the decision of the pass about to start, its
  // own and the one of the pass being decided, which the count does not hold
  // yet even when the decision pushes it in this cycle.
  assign records_owed = {3'd0, launch_pass != 2'd0}
                      + {3'd0, (decide_pass != 2'd0) && (speculating || speculate_now || decide_now)};
  assign record_room  = ({1'b0, record_count} + {1'b0, records_owed}) <= 5'd8;

  assign pass_start   = busy && launch_valid && read_idle && record_room;
  assign pass_slot    = launch_slot;
  assign pass_correct = launch_pass != 2'd0;
  assign round_start  = take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      finishing      <= 1'b0;
      takes          <= 4'd0;
      next_valid     <= 1'b0;
      next_slot      <= 4'd0;
      next_pass      <= 2'd0;
      decide_slot    <= 4'd0;
      decide_pass    <= 2'd0;
      decided        <= 1'b0;
      continues      <= 1'b0;
      speculating    <= 1'b0;
      speculated_lag <= 7'd0;
      correct_lag    <= 7'd0;
      confirmed      <= 1'b0;
    end else if (take) begin
      busy        <= 1'b1;
      finishing   <= 1'b0;
      takes       <= takes + 4'd1;
      next_valid  <= 1'b1;
      next_slot   <= 4'd0;
      next_pass   <= 2'd0;
      decide_slot <= 4'd0;
      decide_pass <= 2'd0;
      decided     <= 1'b0;
      speculating <= 1'b0;
    end else begin
      if (release_round) begin
        busy <= 1'b0;
      end

      // after pass 4 the next slot is read at once
      if (pass_start) begin
        next_valid <= 1'b0;
        if (launch_pass == 2'd3 && launch_slot != 4'd15) begin
          next_valid <= 1'b1;
          next_slot  <= launch_slot + 4'd1;
          next_pass  <= 2'd0;
        end
      end else if (offer_valid) begin
        next_valid <= 1'b1;
        next_slot  <= offer_slot;
        next_pass  <= offer_pass;
      end

      if (speculate_now) begin
        speculating    <= 1'b1;
        speculated_lag <= result_lag;
        correct_lag    <= result_lag;
        confirmed      <= 1'b0;
      end

      if (decide_now) begin
        decided   <= 1'b1;
        continues <= continue_now;
        if (continue_now) begin
          correct_lag <= result_lag;
          confirmed   <= 1'b1;
        end else if (decide_slot == 4'd15) begin
          finishing <= 1'b1;
        end
      end

      // the last report of a pass moves on to the next pass
      if (reported && result_last) begin
        decided     <= 1'b0;
        speculating <= 1'b0;
        if (decide_now ? continue_now : continues) begin
          decide_pass <= decide_pass + 2'd1;
        end else begin
          decide_slot <= decide_slot + 4'd1;
          decide_pass <= 2'd0;
        end
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  single_offer: assert property (@(posedge clk) disable iff (!rst_n) !(next_valid && offer_valid));
  /* verilator lint_on SYNCASYNCNET */

  // Release once slot 15 is decided, its last group issued and its
  // write-backs done. After an early decision the pass's last report, which
  // can only concern lag 128, is still on its way and is ignored.
  assign release_round = busy && finishing && read_idle && write_idle && issue_idle && !scaling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else if (release_round) begin
      draining <= decided && !(reported && result_last);
    end else if (result_valid && result_last) begin
      draining <= 1'b0;
    end
  end

  // slot start time for the records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_time       <= 32'd0;
      slot_time_high  <= 1'b0;
      slot_time_carry <= 1'b0;
    end else if (take) begin
      slot_time      <= cfg_slot_base;
      slot_time_high <= 1'b0;
    end else if (reported && result_last && !(decide_now ? continue_now : continues)) begin
      {slot_time_carry, slot_time[15:0]} <= {1'b0, slot_time[15:0]} + {1'b0, slot_pitch[15:0]};
      slot_time_high <= 1'b1;
    end else if (slot_time_high) begin
      slot_time[31:16] <= slot_time[31:16] + slot_pitch[31:16] + {15'd0, slot_time_carry};
      slot_time_high   <= 1'b0;
    end
  end

  // template scaling, the amplitude and three cycles later the template rounds
  assign amplitude_now_i = amplitude_scale(amplitude_i);
  assign amplitude_now_q = amplitude_scale(amplitude_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaling     <= 1'b0;
      scale_step  <= 3'd0;
      table_ready <= 1'b0;
    end else if (scale_start) begin
      scaling     <= 1'b1;
      scale_step  <= 3'd0;
      table_ready <= 1'b0;
    end else if (scaling) begin
      scale_step <= scale_step + 3'd1;
      // a tap read now picks its table entry when the first round has landed
      if (scale_step == 3'd4) begin
        table_ready <= 1'b1;
      end
      if (scale_step == 3'(2 + ROUNDS)) begin
        scaling <= 1'b0;
      end
    end
  end

  assign correct_open = confirmed && table_ready;

  rre_clock_gate u_scale_gate (
    .clk     (clk),
    .enable  (scale_start || (scaling && scale_step == 3'd3)),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (scale_start) begin
      scaled_i <= amplitude_shift(result_abs_i, result_negative_i, amp_shift);
      scaled_q <= amplitude_shift(result_abs_q, result_negative_q, amp_shift);
    end else begin
      amplitude_held_i <= amplitude_now_i;
      amplitude_held_q <= amplitude_now_q;
    end
  end

  always_comb begin
    scale_valid     = scaling && (scale_step == 3'd0 || scale_step >= 3'd3);
    scale_amplitude = scale_step == 3'd0;
    scale_round     = 2'(scale_step - 3'd3);
    if (scale_step == 3'd0) begin
      scale_r_i = scaled_i;
      scale_r_q = scaled_q;
    end else if (scale_step == 3'd3) begin
      scale_r_i = amplitude_now_i;
      scale_r_q = amplitude_now_q;
    end else begin
      scale_r_i = amplitude_held_i;
      scale_r_q = amplitude_held_q;
    end
  end

  // cycle counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_cycles  <= 20'd0;
      slot_cycles   <= 16'd0;
      slot_longest  <= 16'd0;
      slot_counting <= 1'b0;
    end else begin
      if (take) begin
        round_cycles <= 20'd1;
      end else if (busy && round_cycles != 20'hfffff) begin
        round_cycles <= round_cycles + 20'd1;
      end

      if (take) begin
        slot_counting <= 1'b0;
        slot_longest  <= 16'd0;
      end else if (slot_begin) begin
        slot_counting <= 1'b1;
        slot_cycles   <= 16'd1;
        if (slot_counting && slot_cycles > slot_longest) begin
          slot_longest <= slot_cycles;
        end
      end else if (slot_cycles != 16'hffff) begin
        slot_cycles <= slot_cycles + 16'd1;
      end
    end
  end

  assign slot_longest_final = (slot_cycles > slot_longest) ? slot_cycles : slot_longest;

  // status registers, reset only by the synchronous copy of the core reset
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      ev_done       <= 1'b0;
      done_second   <= 1'b0;
      st_busy       <= 1'b0;
      round_count   <= 16'd0;
      perf_slot_max <= 16'd0;
      perf_round    <= 20'd0;
    end else begin
      ev_done     <= release_round || done_second;
      done_second <= release_round;
      st_busy     <= busy && !release_round;
      if (release_round) begin
        round_count   <= round_count + 16'd1;
        perf_slot_max <= slot_longest_final;
        perf_round    <= round_cycles;
      end
    end
  end

endmodule
