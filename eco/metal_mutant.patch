Mutant of the metal-only revision: LAST_MOVE takes the sequencer's pass counter at the compare,
which is one pass late when a pass's last candidate makes the last move.

--- a/rtl/bpr_cost.sv
+++ b/rtl/bpr_cost.sv
@@ -20,6 +20,7 @@
   input  logic [3:0]                  cand_index,
   input  logic [1:0]                  cand_slot,
   input  logic                        cand_final,
+  input  logic [1:0]                  seq_pass,
 
   // SATD
   input  logic                        satd_valid,
@@ -237,7 +238,7 @@
     if (job_load) begin
       last_move <= 3'd0;
     end else if (move_q) begin
-      last_move <= {pass_count_q == 2'd0, pass_count_q};
+      last_move <= 3'(seq_pass) + 3'd1;
     end
   end
 
--- a/rtl/bpr_seq.sv
+++ b/rtl/bpr_seq.sv
@@ -70,6 +70,7 @@
   output logic [3:0]                  cand_index,
   output logic [1:0]                  cand_slot,
   output logic                        cand_final,
+  output logic [1:0]                  seq_pass,
   input  logic                        step_done,
   input  logic [2*VECTOR_WIDTH-1:0]   best_vector,
   input  logic [1:0]                  best_slot,
@@ -566,6 +567,7 @@
   assign cand_index = index_q;
   assign cand_slot = slot_q;
   assign cand_final = index_q == 4'd8;
+  assign seq_pass = pass_q;
 
   // Release the bank at the job's last window read
   assign job_release = state == RUN && last_read && !load && step_q == 2'd2 && pass_q == pass_last_q;
--- a/rtl/rusizi_bpr.sv
+++ b/rtl/rusizi_bpr.sv
@@ -140,6 +140,7 @@
   logic [3:0] cand_index;
   logic [1:0] cand_slot;
   logic cand_final;
+  logic [1:0] seq_pass;
   logic step_done;
   logic [2*VECTOR_WIDTH-1:0] best_vector;
   logic [1:0] best_slot;
@@ -270,6 +271,7 @@
     .cand_index         (cand_index),
     .cand_slot          (cand_slot),
     .cand_final         (cand_final),
+    .seq_pass           (seq_pass),
     .step_done          (step_done),
     .best_vector        (best_vector),
     .best_slot          (best_slot),
@@ -366,6 +368,7 @@
     .cand_index   (cand_index),
     .cand_slot    (cand_slot),
     .cand_final   (cand_final),
+    .seq_pass     (seq_pass),
     .satd_valid   (satd_valid),
     .satd         (satd),
     .step_done    (step_done),
