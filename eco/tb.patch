diff -ruN a/tb/tb_beas_rre.sv b/tb/tb_beas_rre.sv
--- a/tb/tb_beas_rre.sv
+++ b/tb/tb_beas_rre.sv
@@ -6,6 +6,9 @@
 
 module tb_beas_rre;
 
+  // case files, relative to the folder the bench runs in
+  localparam string CASES = "eco/cases/";
+
   // case file limits
   localparam int CFG_MAX = 256;
   localparam int STREAM_MAX = 32768;
@@ -1151,7 +1154,7 @@
   // case files
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASES, name, "/"};
     for (int index = 0; index < META_WORDS; index++) meta[index] = '1;
     for (int index = 0; index < CFG_MAX; index++) cfg_words[index] = '1;
     for (int index = 0; index < STREAM_MAX; index++) stream_words[index] = '1;
@@ -1369,8 +1372,9 @@
     end
   endtask
 
-  // PERF_SLOT_MAX and PERF_ROUND lie within the budget after a round, and are zero before any
-  task automatic report_figures(input bit workload);
+  // PERF_SLOT_MAX and PERF_ROUND lie within the budget after a round, and are zero before any.
+  // A run prints its figures once, so a later step of the run checks them under its own name.
+  task automatic report_figures(input bit workload, input string step = "");
     logic [31:0] slot_cycles;
     logic [31:0] round_cycles;
     logic [31:0] rounds;
@@ -1378,9 +1382,15 @@
     reg_read(ADDR_PERF_SLOT_MAX, slot_cycles);
     reg_read(ADDR_PERF_ROUND, round_cycles);
     reg_read(ADDR_ROUND_COUNT, rounds);
-    $display("FIGURE slot_cycles %0d", slot_cycles);
-    if (workload) begin
-      $display("FIGURE round_cycles %0d", round_cycles);
+    if (step != "") begin
+      $display("%s: longest slot %0d cycles, last round %0d cycles", step, slot_cycles, round_cycles);
+    end else begin
+      $display("FIGURE slot_cycles %0d", slot_cycles);
+      if (workload) begin
+        $display("FIGURE round_cycles %0d", round_cycles);
+      end else begin
+        $display("Last round: %0d cycles", round_cycles);
+      end
     end
     slot_least = workload ? WORKLOAD_SLOT_LEAST : PASS_LEAST;
     if (rounds == 0 && (slot_cycles != 0 || round_cycles != 0)) begin
@@ -1903,6 +1913,16 @@
     check_register_file("at the end");
   endtask
 
+  // The boundary cases run on their own configurations after the review rounds. rst_core_n before
+  // each restarts the round numbers and the core counters, so each is checked as a case of its own.
+  task automatic run_boundary_step(input string name, input string step);
+    pulse_core_reset();
+    record_index = 0;
+    load_case(name);
+    run_case();
+    report_figures(1'b0, step);
+  endtask
+
   // configuration run
   logic [39:0] second_cfg_words [0:CFG_MAX-1];
   logic [63:0] first_set_records [0:EXPECT_MAX-1];
@@ -1917,9 +1937,9 @@
       first_set_records[index] = '1;
       second_set_records[index] = '1;
     end
-    $readmemh("tests/cases/config/cfg_b.hex", second_cfg_words);
-    $readmemh("tests/cases/config/expect_a.hex", first_set_records);
-    $readmemh("tests/cases/config/expect_b.hex", second_set_records);
+    $readmemh({CASES, "config/cfg_b.hex"}, second_cfg_words);
+    $readmemh({CASES, "config/expect_a.hex"}, first_set_records);
+    $readmemh({CASES, "config/expect_b.hex"}, second_set_records);
     second_cfg_count = 0;
     while (second_cfg_count < CFG_MAX && second_cfg_words[second_cfg_count] !== '1) begin
       second_cfg_count++;
@@ -1929,7 +1949,7 @@
         || stream_count != 2 * TAPS_PER_ROUND || set_records == 0
         || first_set_records[set_records - 1] === '1 || first_set_records[set_records] !== '1
         || second_set_records[set_records - 1] === '1 || second_set_records[set_records] !== '1) begin
-      fail("tests/cases/config does not hold two configurations, one round twice and its records under each");
+      fail({CASES, "config does not hold two configurations, one round twice and its records under each"});
     end
   endtask
 
@@ -2102,17 +2122,17 @@
   task automatic load_take_case();
     load_case("take");
     for (int index = 0; index < CFG_MAX; index++) staged_cfg_words[index] = '1;
-    $readmemh("tests/cases/take/cfg_staged.hex", staged_cfg_words);
+    $readmemh({CASES, "take/cfg_staged.hex"}, staged_cfg_words);
     staged_cfg_count = 0;
     while (staged_cfg_count < CFG_MAX && staged_cfg_words[staged_cfg_count] !== '1) begin
       if (staged_cfg_words[staged_cfg_count][39:32] == ADDR_CTRL) begin
-        fail("tests/cases/take/cfg_staged.hex writes CTRL");
+        fail({CASES, "take/cfg_staged.hex writes CTRL"});
       end
       staged_cfg_count++;
     end
     if (staged_cfg_count == 0 || stream_count != 2 * TAPS_PER_ROUND || finished_rounds != 2
         || expect_count == 0 || expect_records[0][51:48] != 4'd1) begin
-      fail("tests/cases/take does not hold a staged set, an empty round and a round with records");
+      fail({CASES, "take does not hold a staged set, an empty round and a round with records"});
     end
   endtask
 
@@ -2558,7 +2578,7 @@
       round_zero_records++;
     end
     if (round_zero_records == 0 || stream_words[TAPS_PER_ROUND - 1][32] !== 1'b1) begin
-      fail("tests/cases/rst_rx does not start with a whole round that gives records");
+      fail({CASES, "rst_rx does not start with a whole round that gives records"});
     end
     first_taken = 1000;
     late_drops = 0;
@@ -2762,6 +2782,10 @@
         if (test_name == "rst_core") begin
           test_core_reset_on_event();
         end
+        if (test_name == "review") begin
+          run_boundary_step("boundary", "Boundary step");
+          run_boundary_step("zone_full_scale", "Full-scale zone step");
+        end
       end
       default: fail($sformatf("no run is named %s", test_name));
     endcase
