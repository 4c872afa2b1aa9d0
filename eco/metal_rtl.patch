--- a/rtl/bpr_cost.sv
+++ b/rtl/bpr_cost.sv
@@ -29,7 +29,8 @@
   output logic                        step_done,
   output logic [2*VECTOR_WIDTH-1:0]   best_vector,
   output logic [1:0]                  best_slot,
-  output logic [COST_WIDTH-1:0]       best_cost
+  output logic [COST_WIDTH-1:0]       best_cost,
+  output logic [2:0]                  last_move
 );
 
   localparam int DIFF_WIDTH = VECTOR_WIDTH + 1;
@@ -78,6 +79,10 @@
   logic [COST_WIDTH-1:0] cost_q;
   logic take;
   logic [BITS_WIDTH-2:0] best_bits;
+  logic centre;
+  logic move;
+  logic move_q;
+  logic [1:0] pass_count_q;
   logic job_clk;
   logic cand_clk;
   logic winner_clk;
@@ -193,6 +198,49 @@
     end
   end
 
+  // Count the passes in compare order
+  // The count steps at each centre's compare, which opens a pass. The
+  // sequencer's pass counter cannot be used, because it steps before the
+  // compare of a pass's last candidate. Neither register has a reset, as
+  // spare flops have none, and the next job's accept clears both.
+  assign centre = pend_index_q == 4'd0;
+
+  always_ff @(posedge clk) begin
+    if (job_load) begin
+      pass_count_q <= 2'd0;
+    end else if (cost_valid_q && centre) begin
+      pass_count_q <= pass_count_q + 2'd1;
+    end
+  end
+
+  // Record the pass of the last move
+  // The move gate is an instance of its own, because synthesis would
+  // otherwise fold it into the compare and remake the compare cells. The
+  // compare path into the winner gate keeps its depth.
+  bpr_move_tap u_move_tap (
+    .take   (take),
+    .centre (centre),
+    .move   (move)
+  );
+
+  // Register the move at the compare and record it one cycle later
+  // Spread over the spare islands, the move's fanout missed setup by 5.7 ps
+  // at SS within the compare's cycle. The count cannot step in that cycle,
+  // since a move is never a centre's compare, and the result register
+  // loads no earlier than the cycle after step_done. Pass 4 wraps the count
+  // to zero, which sets bit 2.
+  always_ff @(posedge clk) begin
+    move_q <= move;
+  end
+
+  always_ff @(posedge clk) begin
+    if (job_load) begin
+      last_move <= 3'd0;
+    end else if (move_q) begin
+      last_move <= {pass_count_q == 2'd0, pass_count_q};
+    end
+  end
+
   // Check that one candidate is pending at a time
   always_ff @(posedge clk) begin
     if (!rst) begin
@@ -200,4 +248,24 @@
     end
   end
 
+  // Check that no compare meets a job accept
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      assert (!(job_load && (satd_valid || cost_valid_q)));
+    end
+  end
+
+endmodule
+
+// Move tap of the running best
+
+(* keep_hierarchy *)
+module bpr_move_tap (
+  input  logic take,
+  input  logic centre,
+  output logic move
+);
+
+  assign move = take & ~centre;
+
 endmodule
--- a/rtl/bpr_seq.sv
+++ b/rtl/bpr_seq.sv
@@ -73,7 +73,8 @@
   input  logic                        step_done,
   input  logic [2*VECTOR_WIDTH-1:0]   best_vector,
   input  logic [1:0]                  best_slot,
-  input  logic [COST_WIDTH-1:0]       best_cost
+  input  logic [COST_WIDTH-1:0]       best_cost,
+  input  logic [2:0]                  last_move
 );
 
   localparam int B = BEATS_PER_ROW;
@@ -293,7 +294,18 @@
   );
 
   always_ff @(posedge result_clk) begin
-    result_data <= {30'd0, best_cost, cur_vec_q[1], cur_vec_q[0]};
+    result_data[95:69] <= 27'd0;
+    result_data[65:0] <= {best_cost, cur_vec_q[1], cur_vec_q[0]};
+  end
+
+  // Load LAST_MOVE with the result, on the ungated clock
+  // The spare flops at the result registers are ungated: behind the result
+  // gate a spare's next state would hold its own unknown state, which the
+  // sign-off equivalence check cannot decide.
+  always_ff @(posedge clk) begin
+    if (result_load) begin
+      result_data[68:66] <= last_move;
+    end
   end
 
   // Track the stream position
--- a/rtl/rusizi_bpr.sv
+++ b/rtl/rusizi_bpr.sv
@@ -144,6 +144,7 @@
   logic [2*VECTOR_WIDTH-1:0] best_vector;
   logic [1:0] best_slot;
   logic [COST_WIDTH-1:0] best_cost;
+  logic [2:0] last_move;
 
   // Synchronize both resets in their own domains
   bpr_sync u_core_rst_sync (
@@ -272,7 +273,8 @@
     .step_done          (step_done),
     .best_vector        (best_vector),
     .best_slot          (best_slot),
-    .best_cost          (best_cost)
+    .best_cost          (best_cost),
+    .last_move          (last_move)
   );
 
   // Interpolation
@@ -369,7 +371,8 @@
     .step_done    (step_done),
     .best_vector  (best_vector),
     .best_slot    (best_slot),
-    .best_cost    (best_cost)
+    .best_cost    (best_cost),
+    .last_move    (last_move)
   );
 
   // Window bank a
