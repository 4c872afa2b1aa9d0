--- a/tests/unit/cost_tb.sv
+++ b/tests/unit/cost_tb.sv
@@ -9,6 +9,9 @@
   localparam int STEPS = 3000;
   localparam int SATD_DELAY = 12;
   localparam int CANDIDATE_CYCLES = 23;
+  localparam int COST_CEILING = 262143;
+  localparam int TIE_KINDS = 10;
+  localparam int REPORTED_ERRORS = 20;
 
   logic clk = 1'b0;
   logic rst = 1'b1;
@@ -58,6 +61,31 @@
   int ties = 0;
   int ceilings = 0;
 
+  // Tie kinds, where one tie can count under several
+  localparam string TIE_NAMES [TIE_KINDS] = '{
+    "ceiling", "ceiling_shorter", "flat_step", "shorter_code", "shorter_weighted",
+    "longer_code", "equal_code", "integer_centre", "step_winner", "repeated_vector"
+  };
+  int tie_count [string];
+  int failed_steps = 0;
+  int shorter_failed_steps = 0;
+  int carried_failed_steps = 0;
+
+  // Running best of the reference
+  int best;
+  int best_code;
+  int best_index;
+  logic [23:0] best_vec;
+  logic [1:0] best_s;
+
+  // Pass stimulus
+  bit directed;
+  int variant;
+  int satd_base;
+  int satd_mask;
+  logic [23:0] pass_centre;
+  logic [23:0] fixed;
+
   // Exp-Golomb length of a signed difference
   function automatic int code_bits(input int difference);
     int k;
@@ -101,6 +129,86 @@
     endcase
   endfunction
 
+  // Clamp a component to the 12-bit range
+  function automatic logic [11:0] clamp_component(input int value);
+    if (value < -2048) return 12'h800;
+    if (value > 2047) return 12'h7FF;
+    return 12'(value);
+  endfunction
+
+  // Offset a centre by a candidate's entry in the offset table
+  function automatic logic [23:0] offset_vector(input logic [23:0] centre, input int index, input int step_size);
+    int x_offset [8] = '{-1, 0, 1, -1, 1, -1, 0, 1};
+    int y_offset [8] = '{-1, -1, -1, 0, 0, 1, 1, 1};
+    return {clamp_component(component(centre, 1) + step_size * y_offset[index - 1]),
+            clamp_component(component(centre, 0) + step_size * x_offset[index - 1])};
+  endfunction
+
+  // Give a vector its SATD, the same for a repeated vector
+  function automatic logic [17:0] tie_satd(input logic [23:0] vector);
+    return 18'(satd_base + (satd_mask & (3 * component(vector, 0) + 5 * component(vector, 1))));
+  endfunction
+
+  // Refined list's code length of a vector
+  function automatic int refined_code(input logic [23:0] vector);
+    int predictor_offset;
+    predictor_offset = cand_list ? 24 : 0;
+    return code_bits(component(vector, 0) - component(predictors[predictor_offset +: 24], 0))
+         + code_bits(component(vector, 1) - component(predictors[predictor_offset +: 24], 1));
+  endfunction
+
+  // Set up a pass of directed ties around a centre near the refined predictor
+  // Variants: 0 flat at the ceiling, 1 lambda 0, 2 lambda below 1, 3 any lambda
+  // with a SATD that often repeats, 4 the centre at the end of the vector range.
+  task automatic setup_ties();
+    int predictor_offset;
+    int edge_x;
+    predictor_offset = cand_list ? 24 : 0;
+    satd_mask = 0;
+    satd_base = $urandom_range(40000);
+    case (variant)
+      0: begin
+        lambda = 16'hFFFF;
+        satd_base = $urandom_range(245760, COST_CEILING);
+      end
+      1: lambda = 16'h0000;
+      2: lambda = 16'($urandom_range(1, 15));
+      3: begin
+        lambda = draw_lambda();
+        satd_mask = $urandom_range(1) ? 1 : 3;
+      end
+      default: lambda = draw_lambda();
+    endcase
+    if (variant == 4) begin
+      edge_x = $urandom_range(1) ? 2047 : -2048;
+      predictors[predictor_offset +: 12] = 12'(edge_x);
+      pass_centre = {clamp_component(component(predictors[predictor_offset +: 24], 1) + int'($urandom_range(12)) - 6),
+                     12'(edge_x)};
+    end else begin
+      pass_centre = {clamp_component(component(predictors[predictor_offset +: 24], 1) + int'($urandom_range(12)) - 6),
+                     clamp_component(component(predictors[predictor_offset +: 24], 0) + int'($urandom_range(12)) - 6)};
+    end
+  endtask
+
+  // Count a tie between a candidate and the running best
+  // Code-length ties below the ceiling count apart from those at it, and a
+  // nonzero lambda means that the weighted bits rounded alike or the SATD made up
+  // the difference.
+  task automatic count_tie(input bit integer_step, input int code, input logic [23:0] vector);
+    bit ceiling;
+    ceiling = best == COST_CEILING;
+    ties++;
+    if (ceiling) tie_count["ceiling"]++;
+    if (ceiling && code < best_code) tie_count["ceiling_shorter"]++;
+    if (!ceiling && code < best_code) tie_count["shorter_code"]++;
+    if (!ceiling && code < best_code && lambda != 0) tie_count["shorter_weighted"]++;
+    if (!ceiling && code > best_code) tie_count["longer_code"]++;
+    if (code == best_code) tie_count["equal_code"]++;
+    if (best_index == 0 && integer_step) tie_count["integer_centre"]++;
+    if (best_index == 0 && !integer_step) tie_count["step_winner"]++;
+    if (vector == best_vec) tie_count["repeated_vector"]++;
+  endtask
+
   // Move to just after a later clock edge, where inputs change and outputs are read
   task automatic tick(input int cycles);
     repeat (cycles) @(posedge clk);
@@ -108,23 +216,42 @@
   endtask
 
   // Run one step of candidates and check the winner
-  task automatic run_step(input bit integer_step, inout int best, inout logic [23:0] best_vec,
-                          inout logic [1:0] best_s, input logic [17:0] repeat_satd);
+  task automatic run_step(input bit integer_step, input int step_size, input logic [17:0] repeat_satd);
     int first;
     int cost;
     int bits;
+    int code;
     int predictor_offset;
+    bit take;
+    bit shorter_tie;
+    bit flat;
+    bit step_failed;
+    bit carried;
+    logic [23:0] centre;
     logic [23:0] vector;
-    logic [23:0] fixed;
     logic [17:0] value;
     logic [1:0] slot;
+    string step_name;
+    string decision;
     first = integer_step ? 0 : 1;
-    cand_list = 1'($urandom_range(1));
-    fixed = {draw_component(), draw_component()};
+    step_name = integer_step ? "integer" : "later";
+    centre = integer_step ? pass_centre : best_vec;
+
+    // Give the previous step's winner index 0 as the new centre
+    if (!integer_step) best_index = 0;
+    flat = integer_step || best == COST_CEILING;
+    step_failed = 1'b0;
+    carried = !integer_step && (best_cost != 18'(best) || best_vector != best_vec || best_slot != best_s);
+
     for (int index = first; index <= 8; index++) begin
-      vector = {draw_component(), draw_component()};
+      if (directed) begin
+        vector = index == 0 ? centre : offset_vector(centre, index, step_size);
+        value = tie_satd(vector);
+      end else begin
+        vector = {draw_component(), draw_component()};
+        value = $urandom_range(3) == 0 ? repeat_satd : draw_satd();
+      end
       slot = 2'($urandom_range(3));
-      value = $urandom_range(3) == 0 ? repeat_satd : draw_satd();
       tick(1);
       cand_load = 1'b1;
       cand_vector = vector;
@@ -140,7 +267,8 @@
            + code_bits(component(fixed, 0) - component(predictors[24 - predictor_offset +: 24], 0))
            + code_bits(component(fixed, 1) - component(predictors[24 - predictor_offset +: 24], 1));
       cost = int'(value) + ((int'(lambda) * bits) >> 4);
-      if (cost > 262143) cost = 262143;
+      if (cost > COST_CEILING) cost = COST_CEILING;
+      code = refined_code(vector);
       tick(SATD_DELAY - 2);
       satd_valid = 1'b1;
       satd = value;
@@ -153,14 +281,28 @@
         errors++;
       end
       if (int'(dut.cost_q) != cost) begin
-        $display("FAIL candidate %0d cost %0d, expected %0d (satd %0d bits %0d lambda %0d)",
-                 index, dut.cost_q, cost, value, bits, lambda);
+        if (errors < REPORTED_ERRORS) begin
+          $display("FAIL candidate %0d cost %0d, expected %0d (satd %0d bits %0d lambda %0d)",
+                   index, dut.cost_q, cost, value, bits, lambda);
+        end
         errors++;
       end
-      if (index != 0 && cost == best) ties++;
-      if (cost == 262143) ceilings++;
-      if (index == 0 || cost < best) begin
+      // Order by cost, then code length, then index, and start from the centre
+      if (index != 0 && index <= best_index) begin
+        $display("FAIL candidate %0d: not above the running best's index %0d", index, best_index);
+        errors++;
+      end
+      if (index != 0 && cost == best) count_tie(integer_step, code, vector);
+      shorter_tie = index != 0 && cost == best && code < best_code;
+      if (cost == COST_CEILING) ceilings++;
+      if (cost != COST_CEILING) flat = 1'b0;
+      take = index == 0 || cost < best
+          || (cost == best && (code < best_code || (code == best_code && index < best_index)));
+      decision = take ? "taken" : "kept";
+      if (take) begin
         best = cost;
+        best_code = code;
+        best_index = index;
         best_vec = vector;
         best_s = slot;
       end
@@ -170,12 +312,21 @@
         errors++;
       end
       if (best_cost != 18'(best) || best_vector != best_vec || best_slot != best_s) begin
-        $display("FAIL candidate %0d: best %0d %06x slot %0d, expected %0d %06x slot %0d",
-                 index, best_cost, best_vector, best_slot, best, best_vec, best_s);
+        if (errors < REPORTED_ERRORS) begin
+          $display("FAIL candidate %0d (%s step): best %0d %06x slot %0d, expected %0d %06x slot %0d (code %0d, %s)",
+                   index, step_name, best_cost, best_vector, best_slot, best, best_vec, best_s, code, decision);
+        end
+        if (!step_failed) begin
+          failed_steps++;
+          if (carried) carried_failed_steps++;
+          else if (shorter_tie) shorter_failed_steps++;
+        end
+        step_failed = 1'b1;
         errors++;
       end
       tick(CANDIDATE_CYCLES - SATD_DELAY - 3);
     end
+    if (flat) tie_count["flat_step"]++;
     checked++;
   endtask
 
@@ -186,34 +337,53 @@
   end
 
   initial begin
-    int best;
-    logic [23:0] best_vec;
-    logic [1:0] best_s;
     logic [17:0] repeat_satd;
     best = 0;
+    best_code = 0;
+    best_index = 0;
     best_vec = '0;
     best_s = '0;
     tick(4);
     rst = 1'b0;
+
+    // Alternate random passes with directed tie passes
+    // The refined list and the fixed list's vector hold for a whole pass, so the
+    // job's bits and the refined list's code give the same order.
     for (int job = 0; job < STEPS / 3; job++) begin
+      directed = job % 2 == 1;
+      variant = (job / 2) % 5;
       tick(1);
       job_load = 1'b1;
       lambda = draw_lambda();
       predictors = {draw_component(), draw_component(), draw_component(), draw_component()};
+      cand_list = 1'($urandom_range(1));
+      fixed = {draw_component(), draw_component()};
+      if (directed) setup_ties();
       tick(1);
       job_load = 1'b0;
       repeat_satd = draw_satd();
-      run_step(1'b1, best, best_vec, best_s, repeat_satd);
-      run_step(1'b0, best, best_vec, best_s, repeat_satd);
-      run_step(1'b0, best, best_vec, best_s, repeat_satd);
+      run_step(1'b1, 4, repeat_satd);
+      run_step(1'b0, 2, repeat_satd);
+      run_step(1'b0, 1, repeat_satd);
       if (job % 200 == 0) begin
         $display("job %0d: %0d steps checked, %0d ties, %0d costs at the ceiling", job, checked, ties, ceilings);
       end
     end
+
+    // Report the ties checked and require every kind
+    foreach (TIE_NAMES[kind]) begin
+      $display("tie %s %0d", TIE_NAMES[kind], tie_count[TIE_NAMES[kind]]);
+      if (tie_count[TIE_NAMES[kind]] == 0) begin
+        $display("FAIL cost: no %s tie was checked", TIE_NAMES[kind]);
+        errors++;
+      end
+    end
     if (errors == 0) begin
       $display("PASS cost: %0d steps, %0d ties, %0d costs at the ceiling", checked, ties, ceilings);
     end else begin
-      $display("FAIL cost: %0d errors", errors);
+      $display("FAIL cost: %0d errors, wrong winner in %0d steps: %0d from a shorter code at a tie, %0d carried from the step before, %0d other",
+               errors, failed_steps, shorter_failed_steps, carried_failed_steps,
+               failed_steps - shorter_failed_steps - carried_failed_steps);
     end
     $finish;
   end
