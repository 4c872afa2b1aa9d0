--- a/rtl/bpr_cost.sv
+++ b/rtl/bpr_cost.sv
@@ -77,6 +77,7 @@
   logic cost_valid_q;
   logic [COST_WIDTH-1:0] cost_q;
   logic take;
+  logic [BITS_WIDTH-2:0] best_bits;
   logic job_clk;
   logic cand_clk;
   logic winner_clk;
@@ -161,10 +162,14 @@
   end
 
   // Compare and select against the running best
-  // The centre starts the running best. On equal cost the incumbent stays.
-  // The compare drives only the winner register's clock gate, which keeps
-  // this cycle's slack for the tie-break.
-  assign take = cost_valid_q && (pend_index_q == 4'd0 || cost_q < best_cost);
+  // The centre starts the running best. On equal cost the shorter code wins,
+  // and on equal code the incumbent stays, as it always holds the lower index.
+  // The compare drives only the winner register's clock gate.
+  // bits_q still holds this candidate's bits of both lists, which order the
+  // candidates of a pass as the refined list's bits do. Bit 0 of a sum of
+  // four odd code lengths is always zero, so best_bits keeps bits 6 to 1.
+  assign take = cost_valid_q && (pend_index_q == 4'd0 || cost_q < best_cost
+                                 || (cost_q == best_cost && bits_q[BITS_WIDTH-1:1] < best_bits));
 
   bpr_clock_gate u_winner_gate (
     .clk       (clk),
@@ -177,6 +182,7 @@
     best_cost <= cost_q;
     best_vector <= pend_vector_q;
     best_slot <= pend_slot_q;
+    best_bits <= bits_q[BITS_WIDTH-1:1];
   end
 
   always_ff @(posedge clk) begin
