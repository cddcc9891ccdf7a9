diff -ruN a/tb/oolong_pie_tb.sv b/tb/oolong_pie_tb.sv
--- a/tb/oolong_pie_tb.sv
+++ b/tb/oolong_pie_tb.sv
@@ -27,7 +27,7 @@
     case (test)
       "backpressure": return 0;
       "workload":     return 54;
-      "back_to_back": return 82;
+      "back_to_back": return 80;
       "sorted":       return 110;
       "reset_clk":    return 20;
       "sweeps":       return 40;
@@ -778,7 +778,8 @@
     case (address)
       REG_ID:                    value = ID_VALUE;
       REG_CONTROL:               value = '0;
-      REG_STATUS, REG_PASS_DONE: return 1'b0;
+      REG_STATUS, REG_PASS_DONE,
+      REG_NEAR_COUNT:            return 1'b0;
       REG_LOAD_PTR:              value = 32'(load_pointer);
       default: begin
         if (write_only(address)) return 1'b0;
@@ -801,11 +802,12 @@
     bit          seen [logic [11:0]];
     readable = '{REG_ID, REG_CONTROL, REG_STATUS, REG_RUN, REG_CUTOFF_SQ, REG_NEAR_SQ,
                  REG_NEAR_SHIFT, REG_NARROW_SHIFT, 12'h008, 12'h009, 12'h00A,
-                 12'h00C, 12'h00D, 12'h00E, REG_PASS_DONE, REG_LOAD_PTR};
+                 12'h00C, 12'h00D, 12'h00E, REG_PASS_DONE, REG_LOAD_PTR, REG_NEAR_COUNT};
     foreach (readable[i]) begin
       for (int bit_index = 0; bit_index < 12; bit_index++) begin
         other = readable[i] ^ (12'd1 << bit_index);
-        if (!seen.exists(other) && !write_only(other) && other != REG_STATUS && other != REG_PASS_DONE) begin
+        if (!seen.exists(other) && !write_only(other) && other != REG_STATUS && other != REG_PASS_DONE
+            && other != REG_NEAR_COUNT) begin
           seen[other] = 1'b1;
           alias_address.push_back(other);
         end
@@ -837,6 +839,25 @@
       fail($sformatf("register: %s (address %h) read %h expected %h", what, address, data, expected));
   endtask
 
+  // Near-pair count
+  // The count of a run only rises, to the run's near pairs of the case.
+  logic [31:0] near_before = '0;
+
+  function automatic logic [31:0] near_total(input int set);
+    return 32'(count_of(set, COUNT_NEAR));
+  endfunction
+
+  task automatic check_near_rising(input int set, input string what);
+    logic [31:0] count;
+    reg_read_word(REG_NEAR_COUNT, count);
+    if ($isunknown(count) || count > near_total(set))
+      fail($sformatf("register: NEAR_COUNT %s read %0d, above the run's %0d near pairs",
+                     what, count, near_total(set)));
+    else if (count < near_before)
+      fail($sformatf("register: NEAR_COUNT %s fell from %0d to %0d", what, near_before, count));
+    near_before = count;
+  endtask
+
   // ==========================================================================
   // Run steps
   // ==========================================================================
@@ -923,6 +944,7 @@
     last_accept_cycle  = -1;
     ready_low_cycles   = 0;
     pass_gap_longest   = 0;
+    near_before        = '0;
     queue_stream(set);
     passes_allowed += run_passes(set);
     run_boundaries.push_back(passes_allowed);
@@ -930,8 +952,8 @@
     mark_run_started();
   endtask
 
-  // Polls STATUS and PASS_DONE while the run goes on, then waits for the
-  // last result and checks the end state.
+  // Polls STATUS, NEAR_COUNT and PASS_DONE while the run goes on, then waits
+  // for the last result and checks the end state.
   task automatic finish_run(input int set);
     int          target_lasts;
     int          lasts_before;
@@ -951,6 +973,10 @@
       reg_read_word(REG_STATUS, status);
       if (lasts_before < target_lasts && status !== STATUS_RUN)
         fail($sformatf("register: STATUS read %h during the run, expected 1", status));
+      if (status[0] === 1'b1)
+        check_near_rising(set, "during the run");
+      else
+        check_read(REG_NEAR_COUNT, near_total(set), "NEAR_COUNT once STATUS shows the run ended");
       reg_read_word(REG_PASS_DONE, done);
       if (done < done_before || done > passes || done > lasts_accepted - run_lasts_base)
         fail($sformatf("register: PASS_DONE read %0d after %0d, with %0d of %0d passes streamed",
@@ -1290,6 +1316,7 @@
     check_read(REG_RUN, run_value, "RUN during run 1");
     check_read(REG_LOAD_PTR, 32'd0, "LOAD_PTR during run 1");
     check_read(REG_CUTOFF_SQ, reg_value(1, REG_CUTOFF_SQ), "CUTOFF_SQ during run 1");
+    check_near_rising(1, "during run 1");
     for (int i = 0; i < 32; i++) begin
       load_queue.push_back(stored[i]);
       load_pending++;
@@ -1303,6 +1330,7 @@
     if (east_index_queue.size() != 0)
       fail("register: a write during run 1 was acknowledged before its last result");
     check_read(REG_STATUS, 32'd0, "STATUS after the held write");
+    check_read(REG_NEAR_COUNT, near_total(1), "NEAR_COUNT after run 1");
     check_read(REG_PASS_DONE, run_passes(1), "PASS_DONE after run 1");
     if (east_expect.size() != 0 || run_results != count_of(1, COUNT_RECORDS))
       fail($sformatf("run 1 gave %0d results, the case has %0d", run_results, count_of(1, COUNT_RECORDS)));
@@ -1315,14 +1343,18 @@
       reg_write_word(entry[43:32], entry[31:0]);
     end
     check_regs_read_back(2);
+    check_read(REG_NEAR_COUNT, near_total(1), "NEAR_COUNT after the loads and writes behind run 1");
 
-    // Run 2, with the START of run 3 written during it
+    // Run 2, with the START of run 3 written during it. The START is
+    // performed as soon as run 2 ends, so the count of run 2 is never seen
+    // whole.
     start_run(2);
     wait_mark = run_accept_base + 2;
     wait (accepted >= wait_mark);
     check_read(REG_STATUS, STATUS_RUN, "STATUS during run 2");
     check_read(REG_RUN, run_value, "RUN during run 2");
     check_read(REG_NEAR_SQ, reg_value(2, REG_NEAR_SQ), "NEAR_SQ during run 2");
+    check_near_rising(2, "during run 2");
     run_end = run_lasts_base + run_passes(2);
     queue_stream(2);
     passes_allowed += run_passes(2);
@@ -1343,9 +1375,11 @@
     if (lasts_accepted < run_end)
       fail("register: UNLOAD during run 3 was acknowledged before its last record");
     check_read(REG_STATUS, STATUS_UNLOAD, "STATUS during the unload");
+    check_read(REG_NEAR_COUNT, near_total(2), "NEAR_COUNT after run 3, during the unload");
     reg_write_word(REG_CONTROL, CMD_CLEAR);
     if (unload_pending != 0) fail("register: CLEAR during the unload was acknowledged before its end");
     check_read(REG_STATUS, STATUS_CLEAR, "STATUS during the clear");
+    check_read(REG_NEAR_COUNT, near_total(2), "NEAR_COUNT during the clear");
     unload_ready_pct = 100;
 
     // Run 4 repeats run 2 after the clear, with CLEAR written during it
@@ -1367,11 +1401,19 @@
       fail("runs 2 to 4 left results outstanding");
     check_read(REG_PASS_DONE, run_passes(2), "PASS_DONE after run 4");
     check_read(REG_STATUS, 32'd0, "STATUS at the end");
+    check_read(REG_NEAR_COUNT, near_total(2), "NEAR_COUNT after run 4");
 
     // Only LOAD_RESTART moves the load pointer back
     check_read(REG_LOAD_PTR, 32'd32, "LOAD_PTR after the runs, clears and unloads");
     reg_write_word(REG_CONTROL, CMD_LOAD_RESTART);
     check_read(REG_LOAD_PTR, 32'd0, "LOAD_PTR after LOAD_RESTART");
+
+    // START with a pass count of 0 keeps the count of the last run
+    reg_write_word(REG_RUN, run_value & 32'hFFFF_00FF);
+    reg_write_word(REG_CONTROL, CMD_START);
+    repeat (60) @(posedge clk);
+    check_read(REG_STATUS, 32'd0, "STATUS after the last START with pass count 0");
+    check_read(REG_NEAR_COUNT, near_total(2), "NEAR_COUNT after START with pass count 0");
   endtask
 
   // Last value written to a register by a set, masked as it reads
@@ -1391,9 +1433,13 @@
   // kept over the reset.
   localparam int TEST_RESET_LOADS = 96;
 
+  // Rise of NEAR_COUNT between two reads that shows near pairs flowing
+  localparam int NEAR_FLOWING = 8;
+
   task automatic test_reset_clk();
-    int     release_cycle;
-    int     mark_results;
+    int          release_cycle;
+    int          mark_results;
+    logic [31:0] near_earlier;
 
     read_case(1);
 
@@ -1418,6 +1464,7 @@
     check_read(REG_STATUS, 32'd0, "STATUS after the reset");
     check_read(REG_PASS_DONE, 32'd0, "PASS_DONE after the reset");
     check_read(REG_LOAD_PTR, 32'd0, "LOAD_PTR after the reset");
+    check_read(REG_NEAR_COUNT, 32'd0, "NEAR_COUNT after the reset");
 
     // UNLOAD performed by the clk side, reset before the acknowledge
     unload_stall = 1'b1;
@@ -1519,6 +1566,22 @@
     start_run(1);
     finish_run(1);
     unload_and_check(1);
+
+    // A second tester's reset, once near pairs flow, so that requests are
+    // in the crossbar's center registers at the reset edge. The first one
+    // falls where the cluster case has none, early in its stream.
+    start_run(1);
+    forever begin
+      near_earlier = near_before;
+      check_near_rising(1, "before the second test-mode reset");
+      if (near_before >= near_earlier + NEAR_FLOWING) break;
+      if (lasts_accepted >= run_lasts_base + run_passes(1)) begin
+        fail("no near pairs flowing before the second test-mode reset");
+        break;
+      end
+    end
+    test_mode_reset();
+    check_read(REG_NEAR_COUNT, 32'd0, "NEAR_COUNT after a test-mode reset amid near pairs");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1552,6 +1615,7 @@
     wait_unload();
     check_read(REG_STATUS, 32'd0, "STATUS after the run and unload");
     check_read(REG_PASS_DONE, run_passes(1), "PASS_DONE after the run");
+    check_read(REG_NEAR_COUNT, near_total(1), "NEAR_COUNT after the run with a cfg reset in it");
 
     // Acknowledge up when cfg_rst_n falls, request kept: the same access again
     expect_unload(1);
@@ -1603,6 +1667,7 @@
     release_cfg_reset();
     check_read(REG_ID, ID_VALUE, "ID read in the first cycle after the release");
     check_read(REG_STATUS, 32'd0, "STATUS at the end");
+    check_read(REG_NEAR_COUNT, near_total(1), "NEAR_COUNT after the cfg resets and unloads");
   endtask
 
   // ==========================================================================
diff -ruN a/tb/pie_bench_pkg.sv b/tb/pie_bench_pkg.sv
--- a/tb/pie_bench_pkg.sv
+++ b/tb/pie_bench_pkg.sv
@@ -19,8 +19,9 @@
   localparam logic [11:0] REG_BOX_HI_X     = 12'h00C;
   localparam logic [11:0] REG_PASS_DONE    = 12'h010;
   localparam logic [11:0] REG_LOAD_PTR     = 12'h011;
+  localparam logic [11:0] REG_NEAR_COUNT   = 12'h012;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5049_4501;
+  localparam logic [31:0] ID_VALUE         = 32'h5049_4502;
   localparam logic [31:0] CMD_START        = 32'h1;
   localparam logic [31:0] CMD_CLEAR        = 32'h2;
   localparam logic [31:0] CMD_UNLOAD       = 32'h4;
