--- a/tb/bpr_tb.sv
+++ b/tb/bpr_tb.sv
@@ -155,8 +155,8 @@
     $display("[%0d] phase: %s", core_cycle, name);
   endtask
 
-  // expected results of the ECO revision
-  localparam string RESULTS = ".results_eco.hex";
+  // expected results of the metal-only revision
+  localparam string RESULTS = ".results_metal.hex";
 
   // case storage
   logic [127:0] job_mem [MAX_JOBS];
@@ -228,12 +228,16 @@
 
   function automatic string result_text(input logic [95:0] value);
     string text;
-    text = $sformatf("mv0 (%0d,%0d) mv1 (%0d,%0d) cost %0d", $signed(value[11:0]), $signed(value[23:12]),
-                     $signed(value[35:24]), $signed(value[47:36]), value[65:48]);
-    if (value[95:66] != 0) text = {text, $sformatf(" bits 95:66 %h", value[95:66])};
+    text = $sformatf("mv0 (%0d,%0d) mv1 (%0d,%0d) cost %0d last move %0d", $signed(value[11:0]), $signed(value[23:12]),
+                     $signed(value[35:24]), $signed(value[47:36]), value[65:48], value[68:66]);
+    if (value[95:69] != 0) text = {text, $sformatf(" bits 95:69 %h", value[95:69])};
     return text;
   endfunction
 
+  function automatic logic [2:0] last_move(input int job);
+    return expected_mem[job][68:66];
+  endfunction
+
   // playlist of case jobs, in the order that fills, jobs and results follow
   int play [MAX_PLAY];
   int play_len;
@@ -1050,13 +1054,85 @@
     check_status("after the workload");
   endtask
 
+  // jobs of metal_last_move for the held result and the reset between jobs
+  localparam int HELD_JOB = 5;
+  localparam int MOVING_JOB = 8;
+  localparam int STILL_JOB = 9;
+
+  // rows streamed from job acceptance to each reset: three in pass 1, one in pass 2
+  localparam int RESET_ROWS [4] = '{200, 400, 560, 700};
+
+  // a result waits while the next job runs to its end, then both are taken
+  task automatic run_held_result(input int held, input int next);
+    int waited;
+    int block_limit;
+    block_limit = 2600 + 300 * (16 - SAMPLES_PER_CYCLE);
+    if (last_move(held) == 0 || last_move(held) == last_move(next)) begin
+      report_error($sformatf("%s and %s do not give two different LAST_MOVE values, the first nonzero",
+                             job_name[held], job_name[next]));
+      return;
+    end
+    quiesce();
+    phase($sformatf("result of %s (last move %0d) held while %s (last move %0d) runs",
+                    job_name[held], last_move(held), job_name[next], last_move(next)));
+    @(negedge core_clk);
+    result_mode = HOLD;
+    play_add(held);
+    play_add(next);
+    open_sources();
+    waited = 0;
+    while (job_pos < play_len && waited < 3 * block_limit) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (job_pos < play_len) begin
+      report_error($sformatf("%s was not accepted while the result of %s waited", job_name[next], job_name[held]));
+    end
+    wait_core(block_limit);
+    $display("[%0d] result of %s still held, %0d cycles after %s was accepted",
+             core_cycle, job_name[held], block_limit, job_name[next]);
+    result_mode = STEADY;
+    wait_results(play_len);
+  endtask
+
+  // Replace the interrupted job by another block and job after a core reset, as the cache
+  // and motion estimation may do. Its result must hold its own LAST_MOVE, whatever the
+  // interrupted job had replaced before the reset.
+  task automatic run_reset_between(input int moving, input int still);
+    int restart;
+    if (last_move(moving) == 0 || last_move(still) != 0) begin
+      report_error($sformatf("%s must give a nonzero LAST_MOVE and %s zero", job_name[moving], job_name[still]));
+      return;
+    end
+    foreach (RESET_ROWS[k]) begin
+      quiesce();
+      phase($sformatf("core reset %0d rows into %s, then %s in its place",
+                      RESET_ROWS[k], job_name[moving], job_name[still]));
+      play_add(moving);
+      restart = play_len - 1;
+      open_sources();
+      while (job_pos <= restart) @(negedge core_clk);
+      while (core_cycle < job_accept_cycle[restart] + RESET_ROWS[k] * BEATS_PER_ROW) @(negedge core_clk);
+      fork
+        core_reset_pulse(CORE_RESET_CYCLES);
+        begin
+          @(negedge core_rst_n);
+          play[restart] = still;
+          $display("[%0d] sources will send %s after the reset", core_cycle, job_name[still]);
+        end
+      join
+      wait_results(play_len);
+    end
+  endtask
+
   // directed: every case set that covers a design review finding
   task automatic run_directed();
-    string sets [7];
-    int first [7];
-    int count [7];
-    int end_pos [7];
-    sets = '{"r1_phase0", "r2_flat", "r3_passcap", "r4_saturate", "r15_range", "r16_overshoot", "eco_ties"};
+    string sets [8];
+    int first [8];
+    int count [8];
+    int end_pos [8];
+    sets = '{"r1_phase0", "r2_flat", "r3_passcap", "r4_saturate", "r15_range", "r16_overshoot", "eco_ties",
+             "metal_last_move"};
     foreach (sets[s]) begin
       load_set(sets[s], first[s], count[s]);
       for (int j = first[s]; j < first[s] + count[s]; j++) play_add(j);
@@ -1068,6 +1144,13 @@
       wait_results(end_pos[s]);
       $display("[%0d] case set %s done", core_cycle, sets[s]);
     end
+    if (count[7] <= STILL_JOB) begin
+      report_error($sformatf("metal_last_move holds %0d jobs, the held result and reset phases need %0d",
+                             count[7], STILL_JOB + 1));
+      finish_bench();
+    end
+    run_held_result(first[7] + HELD_JOB, first[7] + MOVING_JOB);
+    run_reset_between(first[7] + MOVING_JOB, first[7] + STILL_JOB);
     finish_run("after the directed sets");
   endtask
 
