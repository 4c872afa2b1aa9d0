// Rusizi-BPR top level

module rusizi_bpr
  import bpr_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pixel_phase,

  // fill port
  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [255:0] fill_tdata,
  input  logic         fill_tlast,
  input  logic [1:0]   fill_tuser,

  // job port
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [95:0]  job_data,

  // result port
  output logic         result_valid,
  input  logic         result_ready,
  output logic [95:0]  result_data,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [31:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int INTERP_TAG_WIDTH = 9;
  localparam int SATD_TAG_WIDTH = 1;

  // resets
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic ring_rst_core_sync_n;
  logic rst;
  logic ring_rst;
  logic ring_rst_core;

  // settings and status
  logic settings_valid;
  logic [LAMBDA_WIDTH-1:0] lambda;
  logic [1:0] pass_cap_minus_one;
  logic [15:0] result_count;

  // window banks
  logic xfer_edge;
  logic [1:0] bank_full;
  logic job_take;
  logic job_bank;
  logic job_release;
  logic release_bank;
  logic [7:0] win_wr_req;
  logic [5:0] win_wr_addr;
  logic [239:0] win_wr_data;
  logic [7:0] win_rd_req;
  logic [5:0] win_rd_addr;
  logic [8*256-1:0] win_rd_data;

  // original
  logic orig_wr_req;
  logic [5:0] orig_wr_addr;
  logic [159:0] orig_wr_data;
  logic orig_rd_req;
  logic [5:0] orig_rd_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] orig_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // predictions and target
  logic [1:0] pred_wr_req;
  logic [5:0] pred_wr_addr;
  logic [255:0] pred_wr_data;
  logic [1:0] pred_rd_req;
  logic [5:0] pred_rd_addr;
  logic [255:0] pred_l0_rd_data;
  logic [255:0] pred_l1_rd_data;
  logic form_list;
  logic [3:0] form_row;
  logic target_wr_req;
  logic [5:0] target_wr_addr;
  logic [255:0] target_wr_data;
  logic target_rd_req;
  logic [5:0] target_rd_addr;
  logic target_load;
  logic target_direct;
  logic [BEAT_WIDTH-1:0] target_beat;
  logic [255:0] target_rd_data;

  // interpolation
  logic rd_valid;
  logic rd_bank;
  logic rd_list;
  logic [4:0] rd_x0;
  logic [1:0] rd_px;
  logic [1:0] rd_py;
  logic [BEAT_WIDTH-1:0] rd_beat;
  logic [INTERP_TAG_WIDTH-1:0] rd_tag;
  logic pred_valid;
  logic [BEAT_WIDTH-1:0] pred_beat;
  logic [S*PRED_WIDTH-1:0] pred_samples;
  logic [INTERP_TAG_WIDTH-1:0] pred_tag;

  // SATD
  logic res_valid;
  logic [BEAT_WIDTH-1:0] res_beat;
  logic [3:0] res_row;
  logic res_last;
  logic [S*RESIDUAL_WIDTH-1:0] res_samples;
  logic satd_valid;
  logic [COST_WIDTH-1:0] satd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SATD_TAG_WIDTH-1:0] satd_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  // cost
  logic job_load;
  logic [4*VECTOR_WIDTH-1:0] job_predictors;
  logic cand_load;
  logic cand_list;
  logic [2*VECTOR_WIDTH-1:0] cand_vector;
  logic [2*VECTOR_WIDTH-1:0] fixed_vector;
  logic [3:0] cand_index;
  logic [1:0] cand_slot;
  logic cand_final;
  logic step_done;
  logic [2*VECTOR_WIDTH-1:0] best_vector;
  logic [1:0] best_slot;
  logic [COST_WIDTH-1:0] best_cost;

  // Synchronize both resets in their own domains
  bpr_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  bpr_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_n)
  );

  // The core domain also follows the ring reset input: until the ring's reset has acted, the
  // ring's half of the settings handshake holds its power-up state.
  bpr_sync u_ring_rst_core_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_core_sync_n)
  );

  assign rst = !core_rst_sync_n;
  assign ring_rst = !ring_rst_sync_n;
  assign ring_rst_core = !ring_rst_core_sync_n;

  // Scan chains are stitched after placement
  assign scan_out = 9'd0;

  // Register ring slave
  bpr_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .core_clk           (core_clk),
    .core_rst           (rst),
    .ring_rst_core      (ring_rst_core),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .settings_valid     (settings_valid),
    .lambda             (lambda),
    .pass_cap_minus_one (pass_cap_minus_one),
    .result_count       (result_count)
  );

  // Fill port and window banks
  bpr_fill u_fill (
    .clk          (core_clk),
    .rst          (rst),
    .xfer_edge    (xfer_edge),
    .fill_tvalid  (fill_tvalid),
    .fill_tready  (fill_tready),
    .fill_tdata   (fill_tdata),
    .fill_tlast   (fill_tlast),
    .fill_tuser   (fill_tuser),
    .bank_full    (bank_full),
    .job_take     (job_take),
    .job_bank     (job_bank),
    .job_release  (job_release),
    .release_bank (release_bank),
    .win_wr_req   (win_wr_req),
    .win_wr_addr  (win_wr_addr),
    .win_wr_data  (win_wr_data),
    .orig_wr_req  (orig_wr_req),
    .orig_wr_addr (orig_wr_addr),
    .orig_wr_data (orig_wr_data),
    .orig_rd_req  (orig_rd_req)
  );

  // Sequencer
  bpr_seq #(
    .TAG_WIDTH (INTERP_TAG_WIDTH)
  ) u_seq (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .pixel_phase        (pixel_phase),
    .xfer_edge          (xfer_edge),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_data           (job_data),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_data        (result_data),
    .settings_valid     (settings_valid),
    .pass_cap_minus_one (pass_cap_minus_one),
    .result_count       (result_count),
    .bank_full          (bank_full),
    .job_take           (job_take),
    .job_bank           (job_bank),
    .job_release        (job_release),
    .release_bank       (release_bank),
    .win_rd_req         (win_rd_req),
    .win_rd_addr        (win_rd_addr),
    .rd_valid           (rd_valid),
    .rd_bank            (rd_bank),
    .rd_list            (rd_list),
    .rd_x0              (rd_x0),
    .rd_px              (rd_px),
    .rd_py              (rd_py),
    .rd_beat            (rd_beat),
    .rd_tag             (rd_tag),
    .orig_rd_req        (orig_rd_req),
    .orig_rd_addr       (orig_rd_addr),
    .pred_rd_req        (pred_rd_req),
    .pred_rd_addr       (pred_rd_addr),
    .form_list          (form_list),
    .form_row           (form_row),
    .target_rd_req      (target_rd_req),
    .target_rd_addr     (target_rd_addr),
    .target_load        (target_load),
    .target_direct      (target_direct),
    .target_beat        (target_beat),
    .job_load           (job_load),
    .job_predictors     (job_predictors),
    .cand_load          (cand_load),
    .cand_list          (cand_list),
    .cand_vector        (cand_vector),
    .fixed_vector       (fixed_vector),
    .cand_index         (cand_index),
    .cand_slot          (cand_slot),
    .cand_final         (cand_final),
    .step_done          (step_done),
    .best_vector        (best_vector),
    .best_slot          (best_slot),
    .best_cost          (best_cost)
  );

  // Interpolation
  bpr_interp #(
    .TAG_WIDTH (INTERP_TAG_WIDTH)
  ) u_interp (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_list      (rd_list),
    .rd_x0        (rd_x0),
    .rd_px        (rd_px),
    .rd_py        (rd_py),
    .rd_beat      (rd_beat),
    .rd_tag       (rd_tag),
    .win_rd_data  (win_rd_data),
    .pred_valid   (pred_valid),
    .pred_beat    (pred_beat),
    .pred_samples (pred_samples),
    .pred_tag     (pred_tag)
  );

  // Target and residual
  bpr_residual #(
    .TAG_WIDTH (INTERP_TAG_WIDTH)
  ) u_residual (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pred_valid      (pred_valid),
    .pred_beat       (pred_beat),
    .pred_samples    (pred_samples),
    .pred_tag        (pred_tag),
    .pred_wr_req     (pred_wr_req),
    .pred_wr_addr    (pred_wr_addr),
    .pred_wr_data    (pred_wr_data),
    .pred_l0_rd_data (pred_l0_rd_data),
    .pred_l1_rd_data (pred_l1_rd_data),
    .form_rd         (|pred_rd_req),
    .form_list       (form_list),
    .form_row        (form_row),
    .orig_rd_data    (orig_rd_data[BLOCK_SIZE*SAMPLE_WIDTH-1:0]),
    .target_wr_req   (target_wr_req),
    .target_wr_addr  (target_wr_addr),
    .target_wr_data  (target_wr_data),
    .target_rd_data  (target_rd_data),
    .target_load     (target_load),
    .target_direct   (target_direct),
    .target_beat     (target_beat),
    .res_valid       (res_valid),
    .res_beat        (res_beat),
    .res_row         (res_row),
    .res_last        (res_last),
    .res_samples     (res_samples)
  );

  // SATD
  bpr_satd #(
    .TAG_WIDTH (SATD_TAG_WIDTH)
  ) u_satd (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_beat    (res_beat),
    .res_row     (res_row),
    .res_last    (res_last),
    .res_samples (res_samples),
    .res_tag     (1'b0),
    .satd_valid  (satd_valid),
    .satd        (satd),
    .satd_tag    (satd_tag)
  );

  // Cost and running best
  bpr_cost u_cost (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .job_load     (job_load),
    .lambda       (lambda),
    .predictors   (job_predictors),
    .cand_load    (cand_load),
    .cand_list    (cand_list),
    .cand_vector  (cand_vector),
    .fixed_vector (fixed_vector),
    .cand_index   (cand_index),
    .cand_slot    (cand_slot),
    .cand_final   (cand_final),
    .satd_valid   (satd_valid),
    .satd         (satd),
    .step_done    (step_done),
    .best_vector  (best_vector),
    .best_slot    (best_slot),
    .best_cost    (best_cost)
  );

  // Window bank a
  bpr_sram u_win_a_l0_left (
    .clk     (core_clk),
    .wr_req  (win_wr_req[0]),
    .wr_addr (win_wr_addr),
    .wr_data ({16'd0, win_wr_data}),
    .rd_req  (win_rd_req[0]),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[0*256 +: 256])
  );

  bpr_sram u_win_a_l0_right (
    .clk     (core_clk),
    .wr_req  (win_wr_req[1]),
    .wr_addr (win_wr_addr),
    .wr_data ({16'd0, win_wr_data}),
    .rd_req  (win_rd_req[1]),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[1*256 +: 256])
  );

  bpr_sram u_win_a_l1_left (
    .clk     (core_clk),
    .wr_req  (win_wr_req[2]),
    .wr_addr (win_wr_addr),
    .wr_data ({16'd0, win_wr_data}),
    .rd_req  (win_rd_req[2]),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[2*256 +: 256])
  );

  bpr_sram u_win_a_l1_right (
    .clk     (core_clk),
    .wr_req  (win_wr_req[3]),
    .wr_addr (win_wr_addr),
    .wr_data ({16'd0, win_wr_data}),
    .rd_req  (win_rd_req[3]),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[3*256 +: 256])
  );

  // Window bank b
  bpr_sram u_win_b_l0_left (
    .clk     (core_clk),
    .wr_req  (win_wr_req[4]),
    .wr_addr (win_wr_addr),
    .wr_data ({16'd0, win_wr_data}),
    .rd_req  (win_rd_req[4]),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[4*256 +: 256])
  );

  bpr_sram u_win_b_l0_right (
    .clk     (core_clk),
    .wr_req  (win_wr_req[5]),
    .wr_addr (win_wr_addr),
    .wr_data ({16'd0, win_wr_data}),
    .rd_req  (win_rd_req[5]),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[5*256 +: 256])
  );

  bpr_sram u_win_b_l1_left (
    .clk     (core_clk),
    .wr_req  (win_wr_req[6]),
    .wr_addr (win_wr_addr),
    .wr_data ({16'd0, win_wr_data}),
    .rd_req  (win_rd_req[6]),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[6*256 +: 256])
  );

  bpr_sram u_win_b_l1_right (
    .clk     (core_clk),
    .wr_req  (win_wr_req[7]),
    .wr_addr (win_wr_addr),
    .wr_data ({16'd0, win_wr_data}),
    .rd_req  (win_rd_req[7]),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[7*256 +: 256])
  );

  // Block buffers
  bpr_sram u_orig (
    .clk     (core_clk),
    .wr_req  (orig_wr_req),
    .wr_addr (orig_wr_addr),
    .wr_data ({96'd0, orig_wr_data}),
    .rd_req  (orig_rd_req),
    .rd_addr (orig_rd_addr),
    .rd_data (orig_rd_data)
  );

  bpr_sram u_pred_l0 (
    .clk     (core_clk),
    .wr_req  (pred_wr_req[0]),
    .wr_addr (pred_wr_addr),
    .wr_data (pred_wr_data),
    .rd_req  (pred_rd_req[0]),
    .rd_addr (pred_rd_addr),
    .rd_data (pred_l0_rd_data)
  );

  bpr_sram u_pred_l1 (
    .clk     (core_clk),
    .wr_req  (pred_wr_req[1]),
    .wr_addr (pred_wr_addr),
    .wr_data (pred_wr_data),
    .rd_req  (pred_rd_req[1]),
    .rd_addr (pred_rd_addr),
    .rd_data (pred_l1_rd_data)
  );

  bpr_sram u_target (
    .clk     (core_clk),
    .wr_req  (target_wr_req),
    .wr_addr (target_wr_addr),
    .wr_data (target_wr_data),
    .rd_req  (target_rd_req),
    .rd_addr (target_rd_addr),
    .rd_data (target_rd_data)
  );

endmodule
