// Cost unit testbench

module cost_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import bpr_pkg::*;

  localparam int STEPS = 3000;
  localparam int SATD_DELAY = 12;
  localparam int CANDIDATE_CYCLES = 23;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic job_load = 1'b0;
  logic [15:0] lambda = '0;
  logic [47:0] predictors = '0;
  logic cand_load = 1'b0;
  logic cand_list = 1'b0;
  logic [23:0] cand_vector = '0;
  logic [23:0] fixed_vector = '0;
  logic [3:0] cand_index = '0;
  logic [1:0] cand_slot = '0;
  logic cand_final = 1'b0;
  logic satd_valid = 1'b0;
  logic [17:0] satd = '0;
  logic step_done;
  logic [23:0] best_vector;
  logic [1:0] best_slot;
  logic [17:0] best_cost;

  always #421 clk = !clk;

  bpr_cost dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .job_load     (job_load),
    .lambda       (lambda),
    .predictors   (predictors),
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

  int errors = 0;
  int checked = 0;
  int ties = 0;
  int ceilings = 0;

  // Exp-Golomb length of a signed difference
  function automatic int code_bits(input int difference);
    int k;
    int length;
    k = difference > 0 ? 2 * difference : 1 - 2 * difference;
    length = 0;
    while (k > 0) begin
      k = k >> 1;
      length++;
    end
    return 2 * length - 1;
  endfunction

  function automatic int component(input logic [23:0] vector, input int axis);
    return int'($signed(vector[axis*12 +: 12]));
  endfunction

  // Draw a component, often at the ends of the range
  function automatic logic [11:0] draw_component();
    case ($urandom_range(5))
      0: return 12'h800;
      1: return 12'h7FF;
      default: return 12'($urandom_range(4095));
    endcase
  endfunction

  function automatic logic [17:0] draw_satd();
    case ($urandom_range(7))
      0: return 18'h3FFFF;
      1: return 18'($urandom_range(262143 - 200, 262143));
      2: return 18'($urandom_range(300));
      default: return 18'($urandom_range(40000));
    endcase
  endfunction

  function automatic logic [15:0] draw_lambda();
    case ($urandom_range(4))
      0: return 16'hFFFF;
      1: return 16'h0000;
      default: return 16'($urandom_range(65535));
    endcase
  endfunction

  // Move to just after a later clock edge, where inputs change and outputs are read
  task automatic tick(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // Run one step of candidates and check the winner
  task automatic run_step(input bit integer_step, inout int best, inout logic [23:0] best_vec,
                          inout logic [1:0] best_s, input logic [17:0] repeat_satd);
    int first;
    int cost;
    int bits;
    int predictor_offset;
    logic [23:0] vector;
    logic [23:0] fixed;
    logic [17:0] value;
    logic [1:0] slot;
    first = integer_step ? 0 : 1;
    cand_list = 1'($urandom_range(1));
    fixed = {draw_component(), draw_component()};
    for (int index = first; index <= 8; index++) begin
      vector = {draw_component(), draw_component()};
      slot = 2'($urandom_range(3));
      value = $urandom_range(3) == 0 ? repeat_satd : draw_satd();
      tick(1);
      cand_load = 1'b1;
      cand_vector = vector;
      fixed_vector = fixed;
      cand_index = 4'(index);
      cand_slot = slot;
      cand_final = index == 8;
      tick(1);
      cand_load = 1'b0;
      predictor_offset = cand_list ? 24 : 0;
      bits = code_bits(component(vector, 0) - component(predictors[predictor_offset +: 24], 0))
           + code_bits(component(vector, 1) - component(predictors[predictor_offset +: 24], 1))
           + code_bits(component(fixed, 0) - component(predictors[24 - predictor_offset +: 24], 0))
           + code_bits(component(fixed, 1) - component(predictors[24 - predictor_offset +: 24], 1));
      cost = int'(value) + ((int'(lambda) * bits) >> 4);
      if (cost > 262143) cost = 262143;
      tick(SATD_DELAY - 2);
      satd_valid = 1'b1;
      satd = value;
      tick(1);
      satd_valid = 1'b0;

      // Check the cost once it is registered, and the winner after the compare
      if (!dut.cost_valid_q) begin
        $display("FAIL candidate %0d: no cost", index);
        errors++;
      end
      if (int'(dut.cost_q) != cost) begin
        $display("FAIL candidate %0d cost %0d, expected %0d (satd %0d bits %0d lambda %0d)",
                 index, dut.cost_q, cost, value, bits, lambda);
        errors++;
      end
      if (index != 0 && cost == best) ties++;
      if (cost == 262143) ceilings++;
      if (index == 0 || cost < best) begin
        best = cost;
        best_vec = vector;
        best_s = slot;
      end
      tick(1);
      if (step_done != (index == 8)) begin
        $display("FAIL candidate %0d: step_done %0d", index, step_done);
        errors++;
      end
      if (best_cost != 18'(best) || best_vector != best_vec || best_slot != best_s) begin
        $display("FAIL candidate %0d: best %0d %06x slot %0d, expected %0d %06x slot %0d",
                 index, best_cost, best_vector, best_slot, best, best_vec, best_s);
        errors++;
      end
      tick(CANDIDATE_CYCLES - SATD_DELAY - 3);
    end
    checked++;
  endtask

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL cost: watchdog");
    $finish;
  end

  initial begin
    int best;
    logic [23:0] best_vec;
    logic [1:0] best_s;
    logic [17:0] repeat_satd;
    best = 0;
    best_vec = '0;
    best_s = '0;
    tick(4);
    rst = 1'b0;
    for (int job = 0; job < STEPS / 3; job++) begin
      tick(1);
      job_load = 1'b1;
      lambda = draw_lambda();
      predictors = {draw_component(), draw_component(), draw_component(), draw_component()};
      tick(1);
      job_load = 1'b0;
      repeat_satd = draw_satd();
      run_step(1'b1, best, best_vec, best_s, repeat_satd);
      run_step(1'b0, best, best_vec, best_s, repeat_satd);
      run_step(1'b0, best, best_vec, best_s, repeat_satd);
      if (job % 200 == 0) begin
        $display("job %0d: %0d steps checked, %0d ties, %0d costs at the ceiling", job, checked, ties, ceilings);
      end
    end
    if (errors == 0) begin
      $display("PASS cost: %0d steps, %0d ties, %0d costs at the ceiling", checked, ties, ceilings);
    end else begin
      $display("FAIL cost: %0d errors", errors);
    end
    $finish;
  end

endmodule
