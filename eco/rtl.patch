--- a/rtl/beas_rre.sv
+++ b/rtl/beas_rre.sv
@@ -164,6 +164,7 @@
   logic                    found_add;
   logic [6:0]              found_lag;
   logic                    found_clear;
+  logic                    last_slot;
 
   // timestamp
   logic                    job_start;
@@ -330,6 +331,7 @@
     .found_add         (found_add),
     .found_lag         (found_lag),
     .found_clear       (found_clear),
+    .last_slot         (last_slot),
     .job_start         (job_start),
     .job_lag           (job_lag),
     .job_slot          (job_slot),
@@ -429,6 +431,7 @@
     .found_add         (found_add),
     .found_lag         (found_lag),
     .found_clear       (found_clear),
+    .last_slot         (last_slot),
     .result_valid      (result_valid),
     .result_final      (result_final),
     .result_last       (result_last),
--- a/rtl/rre_peak.sv
+++ b/rtl/rre_peak.sv
@@ -1,10 +1,12 @@
 // Peak search over the group sums of the lanes. Each group's sums become
 // magnitudes in three stages, and one compare cycle judges every lag whose
-// right neighbour is known against the running maximum, freezing the 17
-// magnitudes that end at each new maximum for the edge search. The result is
-// reported after the group holding lag 127, and when lag 127 still waits for
-// m(128) and could win, that report is provisional and the final one follows
-// a group later.
+// right neighbour is known, keeping the best of lags 0 to 118 and the best of
+// the boundary zone (lags 119 to 127) apart, each with the 17 magnitudes that
+// end at it for the edge search. The result is reported after the group
+// holding lag 127, provisionally while a zone lag could still win, and finally
+// in the cycle after the last group's absolute values arrive, which already
+// settle the zone floor and lag 127. Slot 15 reads zeros past lag 127, so its
+// floor is zero and its zone is judged together with lags 0 to 118.
 module rre_peak #(
   parameter int LANES = 4
 ) (
@@ -24,6 +26,9 @@
   input  logic [6:0]                   found_lag,
   input  logic                         found_clear,
 
+  // the pass compared and reported belongs to slot 15
+  input  logic                         last_slot,
+
   // pass result
   output logic                         result_valid,
   output logic                         result_final,
@@ -37,9 +42,11 @@
   output logic [16:0][23:0]            snapshot
 );
 
-  localparam int GROUPS      = (129 + LANES - 1) / LANES;
+  localparam int GROUPS      = (131 + LANES - 1) / LANES;
   localparam int LAST_BASE   = LANES * (GROUPS - 1);
   localparam int REPORT_BASE = LANES * (127 / LANES);
+  localparam int ZONE_BASE   = 120;
+  localparam bit LATE_127    = LAST_BASE == 128;
   localparam int SPAN        = 17 + LANES;
   localparam int FOUND_SLOTS = 3;
 
@@ -95,6 +102,31 @@
   logic                          best_clk;
   logic                          snapshot_clk;
 
+  // boundary zone, judged from base 120 on, which is a group boundary for 3 to 5 lanes
+  logic                          zone_group;
+  logic                          zone_first;
+  logic                          clear_before;
+  logic                          zone_before;
+  logic                          zone_enable;
+  logic [23:0]                   zone_peak;
+  logic [6:0]                    zone_lag;
+  logic [34:0]                   zone_abs_i;
+  logic [34:0]                   zone_abs_q;
+  logic                          zone_negative_i;
+  logic                          zone_negative_q;
+  logic [15:0][23:0]             zone_snapshot;
+  logic                          zone_above_best;
+
+  // boundary decision on m(128) to m(130), and on lag 127 where the last group judges it
+  logic                          boundary;
+  logic [2:0]                    far_below_zone;
+  logic [2:0]                    far_below_127;
+  logic                          zone_clear;
+  logic                          candidate_127;
+  logic                          take_127;
+  logic                          take_zone;
+  logic                          promote;
+
   // found responders of the slot
   logic [FOUND_SLOTS-1:0]        found_valid;
   logic [FOUND_SLOTS-1:0][6:0]   found_lags;
@@ -136,6 +168,33 @@
     return {high, low};
   endfunction
 
+  // x + y < bound * 2^11 without forming the sum. The low 11 bits give only
+  // their carry. The high bits and the complement of the bound reduce to the
+  // rows s and k, and the sum is below the bound when s + 2k + 1 + carry has
+  // no carry out, that is unless s with the carry below it exceeds the
+  // complement of 2k + 1, compared by halves.
+  function automatic logic sum_below(input logic [34:0] x, input logic [33:0] y, input logic [25:0] bound);
+    logic        carry;
+    logic [25:0] high_x;
+    logic [25:0] high_y;
+    logic [25:0] row_s;
+    logic [24:0] row_k;
+    logic        over_low;
+    carry    = x[10:0] > ~y[10:0];
+    high_x   = {2'b00, x[34:11]};
+    high_y   = {3'b000, y[33:11]};
+    row_s    = high_x ^ high_y ^ ~bound;
+    row_k    = (high_x[24:0] & high_y[24:0]) | (high_x[24:0] & ~bound[24:0]) | (high_y[24:0] & ~bound[24:0]);
+    over_low = (row_s[11:0] > {~row_k[10:0], 1'b0}) || ((row_s[11:0] == {~row_k[10:0], 1'b0}) && carry);
+    return !((row_s[25:12] > ~row_k[24:11]) || ((row_s[25:12] == ~row_k[24:11]) && over_low));
+  endfunction
+
+  // m < bound from the absolute parts, since m = max(a + b / 2, b + a / 2) >> 11
+  // needs neither the order of a and b nor the magnitude stages
+  function automatic logic below(input logic [34:0] a, input logic [34:0] b, input logic [25:0] bound);
+    return sum_below(a, b[34:1], bound) && sum_below(b, a[34:1], bound);
+  endfunction
+
   // a >= b by halves
   function automatic logic at_least(input logic [34:0] a, input logic [34:0] b);
     return (a[34:18] > b[34:18]) || ((a[34:18] == b[34:18]) && (a[17:0] >= b[17:0]));
@@ -232,6 +291,18 @@
     end
   end
 
+  // Which running maximum the group compares against, decoded a stage early.
+  // last_slot still names the group's pass here, because the sequencer moves
+  // on only with that pass's last report. Only a released round's last group,
+  // when the next round is taken before it gets here, is seen as a zone group.
+  // It then changes just the zone registers, which the next pass loads anew.
+  always_ff @(posedge clk) begin
+    if (order_valid) begin
+      clear_before <= (order_base == 8'd0) | ((order_base == 8'(ZONE_BASE)) & ~last_slot);
+      zone_before  <= (order_base >= 8'(ZONE_BASE)) & ~last_slot;
+    end
+  end
+
   // compare cycle, where position p judges lag base - 1 + p
   always_comb begin
     for (int index = 0; index < 17; index++) begin
@@ -243,7 +314,9 @@
   end
 
   assign first_group = magnitude_base == 8'd0;
-  assign best_before = first_group ? 24'd0 : result_peak;
+  assign zone_group  = zone_before;
+  assign zone_first  = magnitude_base == 8'(ZONE_BASE);
+  assign best_before = clear_before ? 24'd0 : (zone_before ? zone_peak : result_peak);
 
   always_comb begin
     for (int position = 0; position < LANES; position++) begin
@@ -269,6 +342,11 @@
           wins[position] = 1'b0;
         end
       end
+
+      // in the boundary cycle history ends at lag 127, which position 0 then holds
+      if (boundary) begin
+        wins[position] = (position == 0) & take_127;
+      end
     end
   end
 
@@ -322,8 +400,8 @@
     held_negative_q <= negative_q[LANES-1];
   end
 
-  // running maximum, cleared by the first group of a pass
-  assign best_enable = magnitude_valid & (any_win | first_group);
+  // running maximum of lags 0 to 118, or 0 to 127 in slot 15, cleared by the first group of a pass
+  assign best_enable = (magnitude_valid & ~zone_group & (any_win | first_group)) | promote;
 
   rre_clock_gate u_best_gate (
     .clk     (clk),
@@ -332,26 +410,85 @@
     .gclk    (best_clk)
   );
 
+  // Groups are at least eight cycles apart, so no compare falls in the
+  // boundary cycle, and lag 127 is still the last entry of history there.
   always_ff @(posedge best_clk) begin
-    result_peak       <= win_m;
-    result_lag        <= win_lag;
-    result_abs_i      <= win_abs_i;
-    result_abs_q      <= win_abs_q;
-    result_negative_i <= win_negative_i;
-    result_negative_q <= win_negative_q;
+    if (boundary && !take_127) begin
+      result_peak       <= zone_peak;
+      result_lag        <= zone_lag;
+      result_abs_i      <= zone_abs_i;
+      result_abs_q      <= zone_abs_q;
+      result_negative_i <= zone_negative_i;
+      result_negative_q <= zone_negative_q;
+    end else begin
+      result_peak       <= win_m;
+      result_lag        <= boundary ? 7'd127 : win_lag;
+      result_abs_i      <= win_abs_i;
+      result_abs_q      <= win_abs_q;
+      result_negative_i <= win_negative_i;
+      result_negative_q <= win_negative_q;
+    end
   end
 
   rre_clock_gate u_snapshot_gate (
     .clk     (clk),
-    .enable  (magnitude_valid & any_win),
+    .enable  ((magnitude_valid & ~zone_group & any_win) | promote),
     .scan_en (scan_en),
     .gclk    (snapshot_clk)
   );
 
   always_ff @(posedge snapshot_clk) begin
-    snapshot <= win_snapshot;
+    if (boundary && !take_127) begin
+      snapshot <= {zone_peak, zone_snapshot};
+    end else begin
+      snapshot <= win_snapshot;
+    end
   end
 
+  // Running maximum of the zone, cleared by its first group. Its snapshot keeps
+  // only the 16 lags before the peak, since the last entry equals zone_peak.
+  assign zone_enable = magnitude_valid & zone_group & (any_win | zone_first);
+
+  always_ff @(posedge clk) begin
+    if (zone_enable) begin
+      zone_peak       <= win_m;
+      zone_lag        <= win_lag;
+      zone_abs_i      <= win_abs_i;
+      zone_abs_q      <= win_abs_q;
+      zone_negative_i <= win_negative_i;
+      zone_negative_q <= win_negative_q;
+      zone_snapshot   <= win_snapshot[15:0];
+    end
+  end
+
+  // Boundary cycle, when the last group's absolute values arrive. A lag is
+  // above a quarter of m(L) when m(L) is below four times its own m, so each of
+  // m(128) to m(130) is tested alone and their maximum is never formed. Those
+  // of them that an earlier group held lie at the end of history.
+  assign boundary = abs_valid & (abs_base == 8'(LAST_BASE));
+
+  for (genvar far = 0; far < 3; far++) begin : g_far
+    if (128 + far >= LAST_BASE) begin : g_group
+      assign far_below_zone[far] = below(abs_i[128 + far - LAST_BASE], abs_q[128 + far - LAST_BASE],
+                                         {zone_peak, 2'b00});
+      assign far_below_127[far]  = below(abs_i[128 + far - LAST_BASE], abs_q[128 + far - LAST_BASE],
+                                         (far == 0) ? {2'b00, history[16]} : {history[16], 2'b00});
+    end else begin : g_history
+      assign far_below_zone[far] = {2'b00, history[128 + far - LAST_BASE + 17]} < {zone_peak, 2'b00};
+      assign far_below_127[far]  = 1'b0;
+    end
+  end
+
+  // Lag 127 needs m(128) for its rise and is otherwise judged like the zone.
+  // From the report after the group of lag 127 to the boundary cycle,
+  // zone_before still holds that group's flag, which is clear only in slot 15.
+  assign zone_clear      = zone_before & (&far_below_zone);
+  assign zone_above_best = zone_before & (zone_peak > result_peak);
+  assign candidate_127   = LATE_127 & pending_eligible & (&far_below_127);
+  assign take_127        = candidate_127 & (history[16] > result_peak) & (~zone_clear | (history[16] > zone_peak));
+  assign take_zone       = zone_clear & zone_above_best & ~take_127;
+  assign promote         = boundary & (take_127 | take_zone);
+
   // responders found in the slot
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -368,15 +505,14 @@
     end
   end
 
-  // report after the group holding lag 127 and after the group holding lag 128
+  // report after the group holding lag 127 and after the boundary cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       report_pending <= 1'b0;
       report_last    <= 1'b0;
     end else begin
-      report_pending <= magnitude_valid
-                      & ((magnitude_base == 8'(REPORT_BASE)) | (magnitude_base == 8'(LAST_BASE)));
-      report_last    <= magnitude_valid & (magnitude_base == 8'(LAST_BASE));
+      report_pending <= (magnitude_valid & (magnitude_base == 8'(REPORT_BASE))) | boundary;
+      report_last    <= boundary;
     end
   end
 
@@ -385,6 +521,6 @@
 
   assign result_valid = report_pending;
   assign result_last  = report_last;
-  assign result_final = report_last | ~(pending_eligible & (history[16] > result_peak));
+  assign result_final = report_last | ~(zone_above_best | (pending_eligible & (history[16] > result_peak)));
 
 endmodule
--- a/rtl/rre_sequencer.sv
+++ b/rtl/rre_sequencer.sv
@@ -68,6 +68,7 @@
   output logic                   found_add,
   output logic [6:0]             found_lag,
   output logic                   found_clear,
+  output logic                   last_slot,
 
   // timestamp
   output logic                   job_start,
@@ -238,6 +239,7 @@
   assign found_add       = decide_now && continue_now;
   assign found_lag       = result_lag;
   assign found_clear     = decide_now && !continue_now;
+  assign last_slot       = decide_slot == 4'd15;
   assign job_start       = decide_now && continue_now;
   assign job_lag         = result_lag;
   assign job_slot        = decide_slot;
--- a/rtl/rre_tap_fetch.sv
+++ b/rtl/rre_tap_fetch.sv
@@ -65,7 +65,7 @@
   output logic                         slot_begin
 );
 
-  localparam int GROUPS     = (129 + LANES - 1) / LANES;
+  localparam int GROUPS     = (131 + LANES - 1) / LANES;
   localparam int LAST_BASE  = LANES * (GROUPS - 1);
   localparam int ROUNDS     = (8 + LANES - 1) / LANES;
 
@@ -187,7 +187,7 @@
         read_tap     <= 8'd0;
       end else if (fetch) begin
         read_tap <= read_tap + 8'd1;
-        if (read_tap == 8'd135) begin
+        if (read_tap == 8'd137) begin
           reading <= 1'b0;
         end
       end
@@ -307,9 +307,9 @@
   end
 
   // The group at issue_lag needs taps up to issue_lag + issue_tap + LANES - 1
-  // at template tap issue_tap, and never a tap past 135.
+  // at template tap issue_tap, and never a tap past 137.
   assign issue_need  = 8'(issue_tap) + 8'(LANES - 1);
-  assign issue_limit = 8'd135 - issue_lag;
+  assign issue_limit = 8'd137 - issue_lag;
   assign issue_reach = (issue_need < issue_limit) ? issue_need : issue_limit;
 
   // a tap can be issued in the cycle it enters the window
@@ -334,7 +334,7 @@
         group_base <= issue_lag;
         if (issue_lag == 8'(LAST_BASE)) begin
           issue_lag      <= 8'd0;
-          issue_position <= issue_position + 6'(136 - LAST_BASE);
+          issue_position <= issue_position + 6'(138 - LAST_BASE);
         end else begin
           issue_lag      <= issue_lag + 8'(LANES);
           issue_position <= issue_position + 6'(LANES);
