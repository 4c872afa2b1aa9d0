// Rusizi-BPR sequencer

module bpr_seq
  import bpr_pkg::*;
#(
  parameter int TAG_WIDTH = 9
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // pixel clock phase
  input  logic                        pixel_phase,
  output logic                        xfer_edge,

  // job port
  input  logic                        job_valid,
  output logic                        job_ready,
  input  logic [95:0]                 job_data,

  // result port
  output logic                        result_valid,
  input  logic                        result_ready,
  output logic [95:0]                 result_data,

  // settings and status
  input  logic                        settings_valid,
  input  logic [1:0]                  pass_cap_minus_one,
  output logic [15:0]                 result_count,

  // window banks
  input  logic [1:0]                  bank_full,
  output logic                        job_take,
  output logic                        job_bank,
  output logic                        job_release,
  output logic                        release_bank,

  // window reads
  output logic [7:0]                  win_rd_req,
  output logic [5:0]                  win_rd_addr,
  output logic                        rd_valid,
  output logic                        rd_bank,
  output logic                        rd_list,
  output logic [4:0]                  rd_x0,
  output logic [1:0]                  rd_px,
  output logic [1:0]                  rd_py,
  output logic [BEAT_WIDTH-1:0]       rd_beat,
  output logic [TAG_WIDTH-1:0]        rd_tag,

  // block buffer reads
  output logic                        orig_rd_req,
  output logic [5:0]                  orig_rd_addr,
  output logic [1:0]                  pred_rd_req,
  output logic [5:0]                  pred_rd_addr,
  output logic                        form_list,
  output logic [3:0]                  form_row,
  output logic                        target_rd_req,
  output logic [5:0]                  target_rd_addr,
  output logic                        target_load,
  output logic                        target_direct,
  output logic [BEAT_WIDTH-1:0]       target_beat,

  // cost unit
  output logic                        job_load,
  output logic [4*VECTOR_WIDTH-1:0]   job_predictors,
  output logic                        cand_load,
  output logic                        cand_list,
  output logic [2*VECTOR_WIDTH-1:0]   cand_vector,
  output logic [2*VECTOR_WIDTH-1:0]   fixed_vector,
  output logic [3:0]                  cand_index,
  output logic [1:0]                  cand_slot,
  output logic                        cand_final,
  input  logic                        step_done,
  input  logic [2*VECTOR_WIDTH-1:0]   best_vector,
  input  logic [1:0]                  best_slot,
  input  logic [COST_WIDTH-1:0]       best_cost
);

  localparam int B = BEATS_PER_ROW;
  localparam int LAST_ROW = STREAM_ROWS - 1;
  localparam int FIRST_REAL_ROW = FILTER_TAPS - 1;
  localparam int MARGIN = 13;
  localparam int V = VECTOR_WIDTH;

  // Buffer reads behind a window read, in cycles: the fixed prediction, the
  // original, the target, and the residual's target row register
  localparam int PRED_TAP = INTERP_LATENCY - 4;
  localparam int ORIG_TAP = INTERP_LATENCY - 3;
  localparam int TARGET_TAP = INTERP_LATENCY - 2;
  localparam int SELECT_TAP = INTERP_LATENCY - 1;

  // Cycle of the winner register after a step's last read, and the distance
  // from a centre's first read to its first formation read.
  localparam int WINNER_CYCLE = INTERP_LATENCY + SATD_LATENCY + 3;
  localparam int FORM_DELAY = FIRST_REAL_ROW * B + PRED_TAP;
  localparam int PASS_GAP = (WINNER_CYCLE + 1 - FORM_DELAY > 1) ? WINNER_CYCLE + 1 - FORM_DELAY : 1;

  // tag fields, as bpr_residual unpacks them
  localparam int TAG_ROW = 0;
  localparam int TAG_SLOT = 4;
  localparam int TAG_LIST = 6;
  localparam int TAG_RESIDUAL = 7;
  localparam int TAG_REAL = 8;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RUN,
    STEP_WAIT,
    PASS_WAIT,
    END_WAIT,
    DONE
  } state_t;

  // Offset of candidate index along one axis, in quarter samples
  function automatic logic signed [3:0] step_offset(input logic [3:0] index, input logic [1:0] step,
                                                    input logic vertical);
    logic signed [3:0] size;
    logic minus;
    logic plus;
    size = 4'sd4 >>> step;
    if (vertical) begin
      minus = index == 4'd1 || index == 4'd2 || index == 4'd3;
      plus = index == 4'd6 || index == 4'd7 || index == 4'd8;
    end else begin
      minus = index == 4'd1 || index == 4'd4 || index == 4'd6;
      plus = index == 4'd3 || index == 4'd5 || index == 4'd8;
    end
    if (minus) begin
      return -size;
    end
    if (plus) begin
      return size;
    end
    return 4'sd0;
  endfunction

  // Lowest prediction slot that neither of two others holds
  function automatic logic [1:0] free_slot(input logic [1:0] first, input logic [1:0] second);
    logic [1:0] slot;
    slot = 2'd3;
    for (int s = 3; s >= 0; s--) begin
      if (2'(s) != first && 2'(s) != second) begin
        slot = 2'(s);
      end
    end
    return slot;
  endfunction

  // Offset a centre and clamp it to the vector range
  // The window bound never binds, because a list moves at most 14 quarter
  // samples from its job vector, so only the 12-bit bound is applied.
  function automatic logic [2*V-1:0] shifted(input logic [2*V-1:0] centre, input logic signed [3:0] offset_x,
                                             input logic signed [3:0] offset_y);
    logic [2*V-1:0] vector;
    logic signed [V:0] wanted;
    for (int axis = 0; axis < 2; axis++) begin
      wanted = (V + 1)'(signed'(centre[axis*V +: V])) + (V + 1)'(axis == 0 ? offset_x : offset_y);
      vector[axis*V +: V] = wanted[V] == wanted[V-1] ? wanted[V-1:0] : {wanted[V], {(V - 1){!wanted[V]}}};
    end
    return vector;
  endfunction

  // port registers
  logic phase_q;
  logic job_valid_q;
  logic [95:0] job_data_q;
  logic result_ready_q;
  logic accept;
  logic taken;
  logic result_load;
  logic result_clk;
  logic idle_after;

  // job state
  state_t state;
  logic next_bank_q;
  logic run_bank_q;
  logic [1:0] pass_last_q;
  logic [2*V-1:0] cur_vec_q [2];
  logic [4:0] base_q [2][2];
  logic [1:0] form_slot_q;
  logic pend_pass_end_q;
  logic pend_list_q;
  logic [4:0] gap_q;

  // stream state
  logic init_q;
  logic list_q;
  logic [1:0] pass_q;
  logic [1:0] step_q;
  logic [3:0] index_q;
  logic [4:0] row_q;
  logic [1:0] slot_q;
  logic [2*V-1:0] centre_q;
  logic [2*V-1:0] cand_vec_q;
  logic last_beat;
  logic last_read;
  logic real_row;

  // next stream
  logic load;
  logic load_new_pass;
  logic load_new_step;
  logic load_list;
  logic signed [3:0] next_offset_q [2];
  logic signed [3:0] step_offset_q;
  logic [2*V-1:0] next_vec_q;
  logic [4:0] next_origin_q [2];
  logic [2*V-1:0] pass_vec_q;
  logic [4:0] pass_origin_q [2];
  logic [2*V-1:0] step_vec;
  logic [4:0] step_origin [2];
  logic [2*V-1:0] load_vector;
  logic [4:0] load_origin [2];

  // formation and target read schedule
  logic candidate_row;
  logic tgt_req_d [1:SELECT_TAP];
  logic [1:0] form_req_d [1:SELECT_TAP];
  logic orig_req_d [1:SELECT_TAP];
  logic direct_d [1:SELECT_TAP];
  logic [3:0] row_d [1:SELECT_TAP];
  logic [BEAT_WIDTH-1:0] beat_d [1:SELECT_TAP];

  // Register the port inputs on every edge
  always_ff @(posedge clk) begin
    phase_q <= pixel_phase;
    job_valid_q <= job_valid;
    job_data_q <= job_data;
    result_ready_q <= result_ready;
  end

  assign xfer_edge = phase_q;

  // Job handshake at transfer edges
  assign accept = xfer_edge && job_ready && job_valid_q;
  assign result_load = state == DONE && xfer_edge && (!result_valid || result_ready_q);
  assign idle_after = (state == IDLE && !accept) || result_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_ready <= 1'b0;
    end else if (xfer_edge) begin
      job_ready <= idle_after && settings_valid && bank_full[next_bank_q];
    end
  end

  assign job_take = accept;
  assign job_bank = next_bank_q;
  assign job_load = accept;
  assign job_predictors = job_data_q[95:48];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_bank_q <= 1'b0;
    end else if (accept) begin
      next_bank_q <= !next_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      run_bank_q <= next_bank_q;
      pass_last_q <= pass_cap_minus_one;
    end
  end

  // Result handshake at transfer edges
  assign taken = xfer_edge && result_valid && result_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_count <= 16'd0;
    end else begin
      if (result_load) begin
        result_valid <= 1'b1;
      end else if (taken) begin
        result_valid <= 1'b0;
      end
      if (taken) begin
        result_count <= result_count + 16'd1;
      end
    end
  end

  bpr_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= {30'd0, best_cost, cur_vec_q[1], cur_vec_q[0]};
  end

  // Track the stream position
  assign last_beat = rd_beat == BEAT_WIDTH'(B - 1);
  assign last_read = rd_valid && last_beat && row_q == 5'(LAST_ROW);
  assign real_row = row_q >= 5'(FIRST_REAL_ROW);

  // Choose the stream that follows
  always_comb begin
    load_new_pass = 1'b0;
    load_new_step = 1'b0;
    load = 1'b0;
    case (state)
      RUN: begin
        if (last_read) begin
          if (init_q) begin
            load_new_pass = 1'b1;
          end else if (index_q != 4'd8) begin
            load = 1'b1;
          end else if (step_q == 2'd2 && pass_q != pass_last_q && PASS_GAP == 1) begin
            load_new_pass = 1'b1;
          end
        end
      end
      STEP_WAIT: begin
        load_new_step = step_done;
      end
      PASS_WAIT: begin
        load_new_pass = gap_q == 5'd0;
      end
      default: begin
      end
    endcase
    load = load || load_new_pass || load_new_step;
  end

  assign load_list = load_new_pass ? !list_q : list_q;

  // Prepare the next candidate of the step and the next pass's centre
  // These do not depend on the winner, so they are registered in three
  // steps ahead of the load. Only the step's first candidate is offset in
  // the load cycle, by the next step's size, which is also registered.
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      next_offset_q[axis] <= step_offset(index_q + 4'd1, step_q, axis == 1);
      next_origin_q[axis] <= next_vec_q[axis*V+2 +: 5] - base_q[list_q][axis];
      pass_origin_q[axis] <= pass_vec_q[axis*V+2 +: 5] - base_q[!list_q][axis];
    end
    step_offset_q <= -(4'sd2 >>> step_q);
    next_vec_q <= shifted(centre_q, next_offset_q[0], next_offset_q[1]);
    pass_vec_q <= cur_vec_q[!list_q];
  end

  // Offset the winner for the step's first candidate
  assign step_vec = shifted(best_vector, step_offset_q, step_offset_q);

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      step_origin[axis] = step_vec[axis*V+2 +: 5] - base_q[list_q][axis];
    end
  end

  always_comb begin
    if (load_new_pass) begin
      load_vector = pass_vec_q;
      for (int axis = 0; axis < 2; axis++) begin
        load_origin[axis] = pass_origin_q[axis];
      end
    end else if (load_new_step) begin
      load_vector = step_vec;
      for (int axis = 0; axis < 2; axis++) begin
        load_origin[axis] = step_origin[axis];
      end
    end else begin
      load_vector = next_vec_q;
      for (int axis = 0; axis < 2; axis++) begin
        load_origin[axis] = next_origin_q[axis];
      end
    end
  end

  // Place each list's window at job start
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      for (int list = 0; list < 2; list++) begin
        for (int axis = 0; axis < 2; axis++) begin
          base_q[list][axis] <= cur_vec_q[list][axis*V+2 +: 5] - 5'(MARGIN);
        end
      end
    end
  end

  // Step through jobs, passes and steps
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= RUN;
        end
        RUN: begin
          if (last_read && !load) begin
            if (step_q != 2'd2) begin
              state <= STEP_WAIT;
            end else if (pass_q != pass_last_q) begin
              state <= PASS_WAIT;
            end else begin
              state <= END_WAIT;
            end
          end
        end
        STEP_WAIT: begin
          if (step_done) begin
            state <= RUN;
          end
        end
        PASS_WAIT: begin
          if (gap_q == 5'd0) begin
            state <= RUN;
          end
        end
        END_WAIT: begin
          if (step_done) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (result_load) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN && last_read) begin
      gap_q <= 5'(PASS_GAP - 2);
    end else if (state == PASS_WAIT) begin
      gap_q <= gap_q - 5'd1;
    end
  end

  // Keep both lists' vectors, and the fixed slot for formation
  always_ff @(posedge clk) begin
    if (accept) begin
      cur_vec_q[0] <= job_data_q[2*V-1:0];
      cur_vec_q[1] <= job_data_q[4*V-1:2*V];
    end else if (step_done && pend_pass_end_q) begin
      cur_vec_q[pend_list_q] <= best_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      form_slot_q <= 2'd0;
    end else if (step_done && pend_pass_end_q) begin
      form_slot_q <= best_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (last_read && index_q == 4'd8) begin
      pend_pass_end_q <= step_q == 2'd2;
      pend_list_q <= list_q;
    end
  end

  // Stream the window rows
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      win_rd_req <= 8'd0;
    end else if (state == SETUP) begin
      rd_valid <= 1'b1;
      win_rd_req <= {6'd0, 2'b11} << (4 * 32'(run_bank_q));
    end else if (load) begin
      rd_valid <= 1'b1;
      win_rd_req <= {6'd0, 2'b11} << (4 * 32'(run_bank_q) + 2 * 32'(load_list));
    end else if (last_read) begin
      rd_valid <= 1'b0;
      win_rd_req <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      init_q <= 1'b1;
      list_q <= 1'b0;
      pass_q <= 2'd0;
      step_q <= 2'd0;
      index_q <= 4'd0;
      slot_q <= 2'd0;
      rd_x0 <= 5'(MARGIN);
      rd_px <= cur_vec_q[0][1:0];
      rd_py <= cur_vec_q[0][V+1:V];
      win_rd_addr <= 6'(MARGIN);
      rd_beat <= '0;
      row_q <= 5'd0;
    end else if (load) begin
      init_q <= 1'b0;
      list_q <= load_list;
      if (load_new_pass && !init_q) begin
        pass_q <= pass_q + 2'd1;
      end
      step_q <= load_new_pass ? 2'd0 : step_q + 2'(load_new_step);
      index_q <= load_new_pass ? 4'd0 : load_new_step ? 4'd1 : index_q + 4'd1;
      slot_q <= free_slot(best_slot, slot_q);
      if (load_new_pass) begin
        centre_q <= pass_vec_q;
      end else if (load_new_step) begin
        centre_q <= best_vector;
      end
      cand_vec_q <= load_vector;
      rd_x0 <= load_origin[0];
      rd_px <= load_vector[1:0];
      rd_py <= load_vector[V+1:V];
      win_rd_addr <= 6'(load_origin[1]);
      rd_beat <= '0;
      row_q <= 5'd0;
    end else if (rd_valid) begin
      if (last_beat) begin
        rd_beat <= '0;
        row_q <= row_q + 5'd1;
        win_rd_addr <= win_rd_addr + 6'd1;
      end else begin
        rd_beat <= rd_beat + BEAT_WIDTH'(1);
      end
    end
  end

  assign rd_bank = run_bank_q;
  assign rd_list = list_q;

  always_comb begin
    rd_tag = '0;
    rd_tag[TAG_ROW +: 4] = 4'(row_q - 5'(FIRST_REAL_ROW));
    rd_tag[TAG_SLOT +: 2] = slot_q;
    rd_tag[TAG_LIST] = list_q;
    rd_tag[TAG_RESIDUAL] = !init_q;
    rd_tag[TAG_REAL] = real_row;
  end

  // Hand each candidate to the cost unit at its last read
  assign cand_load = last_read && !init_q;
  assign cand_list = list_q;
  assign cand_vector = cand_vec_q;
  assign fixed_vector = cur_vec_q[!list_q];
  assign cand_index = index_q;
  assign cand_slot = slot_q;
  assign cand_final = index_q == 4'd8;

  // Release the bank at the job's last window read
  assign job_release = state == RUN && last_read && !load && step_q == 2'd2 && pass_q == pass_last_q;
  assign release_bank = run_bank_q;

  // Schedule formation and target reads behind the window reads
  // Rows 7 to 22 of a candidate give prediction rows 0 to 15. The centre of
  // a pass takes its target from formation, so it starts the fixed
  // prediction and original reads on the first beat of each row, and every
  // other candidate reads the target on every beat.
  assign candidate_row = rd_valid && real_row && !init_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= SELECT_TAP; k++) begin
        tgt_req_d[k] <= 1'b0;
        form_req_d[k] <= 2'b00;
        orig_req_d[k] <= 1'b0;
        direct_d[k] <= 1'b0;
      end
    end else begin
      tgt_req_d[1] <= candidate_row && index_q != 4'd0;
      form_req_d[1][0] <= candidate_row && index_q == 4'd0 && rd_beat == '0 && list_q;
      form_req_d[1][1] <= candidate_row && index_q == 4'd0 && rd_beat == '0 && !list_q;
      orig_req_d[1] <= candidate_row && index_q == 4'd0 && rd_beat == '0;
      direct_d[1] <= candidate_row && index_q == 4'd0;
      for (int k = 2; k <= SELECT_TAP; k++) begin
        tgt_req_d[k] <= tgt_req_d[k-1];
        form_req_d[k] <= form_req_d[k-1];
        orig_req_d[k] <= orig_req_d[k-1];
        direct_d[k] <= direct_d[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    row_d[1] <= 4'(row_q - 5'(FIRST_REAL_ROW));
    beat_d[1] <= rd_beat;
    for (int k = 2; k <= SELECT_TAP; k++) begin
      row_d[k] <= row_d[k-1];
      beat_d[k] <= beat_d[k-1];
    end
  end

  assign pred_rd_req = form_req_d[PRED_TAP];
  assign pred_rd_addr = {form_slot_q, row_d[PRED_TAP]};
  assign form_list = form_req_d[PRED_TAP][1];
  assign form_row = row_d[PRED_TAP];
  assign orig_rd_req = orig_req_d[ORIG_TAP];
  assign orig_rd_addr = {run_bank_q, 1'b0, row_d[ORIG_TAP]};
  assign target_rd_req = tgt_req_d[TARGET_TAP];
  assign target_rd_addr = {2'b00, row_d[TARGET_TAP]};
  assign target_load = tgt_req_d[SELECT_TAP] || direct_d[SELECT_TAP];
  assign target_direct = direct_d[SELECT_TAP];
  assign target_beat = beat_d[SELECT_TAP];

endmodule
