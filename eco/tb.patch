--- a/tb/bpr_tb.sv
+++ b/tb/bpr_tb.sv
@@ -155,6 +155,9 @@
     $display("[%0d] phase: %s", core_cycle, name);
   endtask
 
+  // expected results of the ECO revision
+  localparam string RESULTS = ".results_eco.hex";
+
   // case storage
   logic [127:0] job_mem [MAX_JOBS];
   logic [95:0] expected_mem [MAX_JOBS];
@@ -192,7 +195,7 @@
     logic [31:0] count_mem [1];
     int fd;
     prefix = {"tests/cases/", name};
-    suffixes = '{".count.hex", ".jobs.hex", ".fill.hex", ".results.hex"};
+    suffixes = '{".count.hex", ".jobs.hex", ".fill.hex", RESULTS};
     foreach (suffixes[i]) begin
       fd = $fopen({prefix, suffixes[i]}, "r");
       if (fd == 0) begin
@@ -210,7 +213,7 @@
       finish_bench();
     end
     $readmemh({prefix, ".jobs.hex"}, job_mem, first, first + count - 1);
-    $readmemh({prefix, ".results.hex"}, expected_mem, first, first + count - 1);
+    $readmemh({prefix, RESULTS}, expected_mem, first, first + count - 1);
     $readmemh({prefix, ".fill.hex"}, beat_mem, first * BLOCK_BEATS, (first + count) * BLOCK_BEATS - 1);
     for (int j = first; j < first + count; j++) begin
       job_name[j] = $sformatf("%s:%0d", name, j - first);
@@ -1049,11 +1052,11 @@
 
   // directed: every case set that covers a design review finding
   task automatic run_directed();
-    string sets [6];
-    int first [6];
-    int count [6];
-    int end_pos [6];
-    sets = '{"r1_phase0", "r2_flat", "r3_passcap", "r4_saturate", "r15_range", "r16_overshoot"};
+    string sets [7];
+    int first [7];
+    int count [7];
+    int end_pos [7];
+    sets = '{"r1_phase0", "r2_flat", "r3_passcap", "r4_saturate", "r15_range", "r16_overshoot", "eco_ties"};
     foreach (sets[s]) begin
       load_set(sets[s], first[s], count[s]);
       for (int j = first[s]; j < first[s] + count[s]; j++) play_add(j);
