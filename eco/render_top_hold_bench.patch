diff -ruN a/tb/render_top_tb.sv b/tb/render_top_tb.sv
--- a/tb/render_top_tb.sv
+++ b/tb/render_top_tb.sv
@@ -16,16 +16,20 @@
   localparam int RING_QUIET    = 40;     // ring cycles that must pass without a packet
   localparam int DRAIN_CYCLES  = 2200;   // pixel cycles after the last command
 
+  string test_list;
+  string test_names [$];
   string test_name;
   string cmd_path;
   string exp_path;
   int    cmd_file;
   int    errors = 0;
   int    cycle_limit;
+  int    case_start;
   real   pix_period;
   real   ring_period;
   real   ring_phase;
   bit    phase_known = 1'b0;
+  bit    ring_running = 1'b0;
 
   // ==========================================================================
   // Clocks
@@ -50,19 +54,25 @@
   end
 
   // The ring clock is started after the case has given its phase, so that
-  // runs see different alignments of the two clocks.
+  // runs see different alignments of the two clocks. Between the cases of
+  // one run it stops low and starts again with the next case's phase.
   initial begin
     ring_clk = 1'b0;
     rcyc = 0;
     ring_period = 10.0;
     void'($value$plusargs("ring_period_ns=%f", ring_period));
-    wait (phase_known);
-    #(ring_phase);
     forever begin
-      #(ring_period / 2.0);
-      ring_clk = ~ring_clk;
-      if (ring_clk)
+      wait (phase_known);
+      #(ring_phase);
+      ring_running = 1'b1;
+      while (phase_known) begin
+        #(ring_period / 2.0);
+        ring_clk = 1'b1;
         rcyc = rcyc + 1;
+        #(ring_period / 2.0);
+        ring_clk = 1'b0;
+      end
+      ring_running = 1'b0;
     end
   end
 
@@ -768,7 +778,8 @@
           phase_known = 1'b1;
         end
         "limit": begin
-          code = $fscanf(cmd_file, "%d", cycle_limit);
+          code = $fscanf(cmd_file, "%d", a);
+          cycle_limit = case_start + a;
         end
         "wait": begin
           code = $fscanf(cmd_file, "%d", a);
@@ -860,9 +871,10 @@
   // Run
   // ==========================================================================
 
-  initial begin
-    errors = 0;
-    cycle_limit = 200000;
+  // Every case starts as a run does at time 0: both resets low, the ring
+  // clock stopped and nothing expected.
+  task automatic clear_case();
+    cycle_limit = pcyc + 200000;
     phase_known = 1'b0;
     ring_phase = 0.0;
     pix_rst_n = 1'b0;
@@ -880,7 +892,13 @@
     pix_release_edge = -1;
     ring_assert_edge = 0;
     ring_release_edge = -1;
+    ring_expecting = 1'b0;
+    ring_quiet_check = 1'b0;
+    ring_seen.delete();
+    hit_status = RING_OK;
     for (int p = 0; p < PORTS; p++) begin
+      expected[p].delete();
+      line_edge[p].delete();
       measure_armed[p] = 1'b0;
       measure_done[p] = 1'b0;
       measure_seq[p] = 0;
@@ -889,9 +907,10 @@
         for (int l = 0; l < LANES; l++)
           measure_lat[p][g][l] = -1;
     end
+  endtask
 
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
+  task automatic run_case();
+    case_start = pcyc;
     cmd_path = {"tests/cases/top_", test_name, ".cmd"};
     exp_path = {"tests/cases/top_", test_name, ".exp"};
     $display("render_top_tb: case %s, pixel clock %0.3f ns", test_name, pix_period);
@@ -914,6 +933,33 @@
                        p, expected[p].size(), expected[p][0].seq));
     if (stream_queue.size() > 0 || stream_busy)
       fail("stream: packets were not taken");
+  endtask
+
+  // A list such as +test=loads,hold runs its cases one after another
+  initial begin
+    int first;
+
+    errors = 0;
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "workload";
+    first = 0;
+    for (int i = 0; i <= test_list.len(); i++) begin
+      if (i == test_list.len() || test_list[i] == ",") begin
+        test_names.push_back(test_list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+
+    foreach (test_names[n]) begin
+      if (n > 0) begin
+        phase_known = 1'b0;
+        wait (!ring_running);
+        @(negedge pix_clk);
+      end
+      clear_case();
+      test_name = test_names[n];
+      run_case();
+    end
     finish_run();
   end
 
@@ -922,7 +968,8 @@
     #1;
     while (pcyc < cycle_limit)
       @(negedge pix_clk);
-    fail($sformatf("watchdog: the case did not end within %0d pixel cycles", cycle_limit));
+    fail($sformatf("watchdog: case %s did not end within %0d pixel cycles", test_name,
+                   cycle_limit - case_start));
     finish_run();
   end
 
