// Rusizi-BPR candidate cost

module bpr_cost
  import bpr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // job settings
  input  logic                        job_load,
  input  logic [LAMBDA_WIDTH-1:0]     lambda,
  input  logic [4*VECTOR_WIDTH-1:0]   predictors,

  // candidate
  input  logic                        cand_load,
  input  logic                        cand_list,
  input  logic [2*VECTOR_WIDTH-1:0]   cand_vector,
  input  logic [2*VECTOR_WIDTH-1:0]   fixed_vector,
  input  logic [3:0]                  cand_index,
  input  logic [1:0]                  cand_slot,
  input  logic                        cand_final,

  // SATD
  input  logic                        satd_valid,
  input  logic [COST_WIDTH-1:0]       satd,

  // running best
  output logic                        step_done,
  output logic [2*VECTOR_WIDTH-1:0]   best_vector,
  output logic [1:0]                  best_slot,
  output logic [COST_WIDTH-1:0]       best_cost
);

  localparam int DIFF_WIDTH = VECTOR_WIDTH + 1;
  localparam int BITS_WIDTH = 7;
  localparam int PRODUCT_WIDTH = LAMBDA_WIDTH + BITS_WIDTH;

  typedef logic signed [VECTOR_WIDTH-1:0] component_t;
  typedef logic signed [DIFF_WIDTH-1:0] difference_t;

  // Exp-Golomb code length of a vector difference
  function automatic logic [4:0] code_length(input difference_t value);
    logic [DIFF_WIDTH-1:0] magnitude;
    logic [4:0] length;
    magnitude = value[DIFF_WIDTH-1] ? DIFF_WIDTH'(-value) : DIFF_WIDTH'(value);
    length = 5'd1;
    for (int i = 0; i < DIFF_WIDTH - 1; i++) begin
      if (magnitude[i]) begin
        length = 5'(2 * i + 3);
      end
    end
    return length;
  endfunction

  function automatic difference_t difference(input component_t vector, input component_t predictor);
    return difference_t'(vector) - difference_t'(predictor);
  endfunction

  logic [LAMBDA_WIDTH-1:0] lambda_q;
  logic [4*VECTOR_WIDTH-1:0] predictors_q;
  logic [2*VECTOR_WIDTH-1:0] cand_pred;
  logic [2*VECTOR_WIDTH-1:0] fixed_pred;
  difference_t diff_q [4];
  logic [BITS_WIDTH-1:0] bits_q;
  logic [PRODUCT_WIDTH-5:0] product_low_q;
  logic [PRODUCT_WIDTH-5:0] product_high_q;
  logic [PRODUCT_WIDTH-4:0] product;
  logic [COST_WIDTH-1:0] weighted_q;

  logic [2*VECTOR_WIDTH-1:0] pend_vector_q;
  logic [3:0] pend_index_q;
  logic [1:0] pend_slot_q;
  logic pend_final_q;

  logic [COST_WIDTH:0] cost_sum;
  logic cost_valid_q;
  logic [COST_WIDTH-1:0] cost_q;
  logic take;
  logic job_clk;
  logic cand_clk;
  logic winner_clk;

  // Latch the job settings
  bpr_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_load),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    lambda_q <= lambda;
    predictors_q <= predictors;
  end

  // Select each list's predictor
  assign cand_pred = cand_list ? predictors_q[4*VECTOR_WIDTH-1:2*VECTOR_WIDTH] : predictors_q[2*VECTOR_WIDTH-1:0];
  assign fixed_pred = cand_list ? predictors_q[2*VECTOR_WIDTH-1:0] : predictors_q[4*VECTOR_WIDTH-1:2*VECTOR_WIDTH];

  // Take the candidate and its vector differences
  bpr_clock_gate u_cand_gate (
    .clk       (clk),
    .enable    (cand_load),
    .scan_en   (scan_en),
    .gated_clk (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    diff_q[0] <= difference(cand_vector[VECTOR_WIDTH-1:0], cand_pred[VECTOR_WIDTH-1:0]);
    diff_q[1] <= difference(cand_vector[2*VECTOR_WIDTH-1:VECTOR_WIDTH], cand_pred[2*VECTOR_WIDTH-1:VECTOR_WIDTH]);
    diff_q[2] <= difference(fixed_vector[VECTOR_WIDTH-1:0], fixed_pred[VECTOR_WIDTH-1:0]);
    diff_q[3] <= difference(fixed_vector[2*VECTOR_WIDTH-1:VECTOR_WIDTH], fixed_pred[2*VECTOR_WIDTH-1:VECTOR_WIDTH]);
    pend_vector_q <= cand_vector;
    pend_index_q <= cand_index;
    pend_slot_q <= cand_slot;
    pend_final_q <= cand_final;
  end

  // Count the bits of both lists
  always_ff @(posedge clk) begin
    bits_q <= BITS_WIDTH'(code_length(diff_q[0])) + BITS_WIDTH'(code_length(diff_q[1]))
            + BITS_WIDTH'(code_length(diff_q[2])) + BITS_WIDTH'(code_length(diff_q[3]));
  end

  // Weight the bits by lambda in two steps, dropping the fraction early
  always_ff @(posedge clk) begin
    product_low_q <= (PRODUCT_WIDTH-4)'((PRODUCT_WIDTH'(lambda_q) * PRODUCT_WIDTH'(bits_q[3:0])) >> 4);
    product_high_q <= (PRODUCT_WIDTH-4)'(lambda_q) * (PRODUCT_WIDTH-4)'(bits_q[BITS_WIDTH-1:4]);
  end

  assign product = (PRODUCT_WIDTH-3)'(product_low_q) + (PRODUCT_WIDTH-3)'(product_high_q);

  always_ff @(posedge clk) begin
    if (|product[PRODUCT_WIDTH-4:COST_WIDTH]) begin
      weighted_q <= COST_MAX;
    end else begin
      weighted_q <= product[COST_WIDTH-1:0];
    end
  end

  // Add and saturate the cost as the SATD arrives
  // The SATD's own output register is the transport stage, so the sum is
  // formed on arrival and the compare in the next cycle sees registers only.
  assign cost_sum = satd + weighted_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid_q <= 1'b0;
    end else begin
      cost_valid_q <= satd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cost_sum[COST_WIDTH]) begin
      cost_q <= COST_MAX;
    end else begin
      cost_q <= cost_sum[COST_WIDTH-1:0];
    end
  end

  // Compare and select against the running best
  // The centre starts the running best. On equal cost the incumbent stays.
  // The compare drives only the winner register's clock gate, which keeps
  // this cycle's slack for the tie-break.
  assign take = cost_valid_q && (pend_index_q == 4'd0 || cost_q < best_cost);

  bpr_clock_gate u_winner_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    best_cost <= cost_q;
    best_vector <= pend_vector_q;
    best_slot <= pend_slot_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_done <= 1'b0;
    end else begin
      step_done <= cost_valid_q && pend_final_q;
    end
  end

  // Check that one candidate is pending at a time
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(cand_load && (satd_valid || cost_valid_q)));
    end
  end

endmodule
