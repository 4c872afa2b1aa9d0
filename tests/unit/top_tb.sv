// Rusizi-BPR block harness

module top_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import bpr_pkg::*;

  localparam int MAX_JOBS = 64;
  localparam int BLOCK_BEATS = 208;
  localparam int CORE_HALF = 421;
  localparam int RING_HALF = 5000;
  localparam longint WATCHDOG = 400000;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #1733;
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // ports
  logic pixel_phase = 1'b0;
  logic fill_tvalid = 1'b0;
  logic fill_tready;
  logic [255:0] fill_tdata = '0;
  logic fill_tlast = 1'b0;
  logic [1:0] fill_tuser = '0;
  logic job_valid = 1'b0;
  logic job_ready;
  logic [95:0] job_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [95:0] result_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [31:0] ring_out_data;
  logic [8:0] scan_out;

  rusizi_bpr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pixel_phase    (pixel_phase),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .fill_tdata     (fill_tdata),
    .fill_tlast     (fill_tlast),
    .fill_tuser     (fill_tuser),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_data       (job_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // case data
  string case_name;
  int job_count;
  int result_stall;
  int result_hold;
  longint result_cycle = 0;
  int fill_stall;
  logic [31:0] count_mem [1];
  logic [127:0] job_mem [MAX_JOBS];
  logic [95:0] expect_mem [MAX_JOBS];
  logic [263:0] fill_mem [MAX_JOBS*BLOCK_BEATS];

  // progress
  longint cycle = 0;
  int errors = 0;
  int fill_index = 0;
  int job_index = 0;
  int result_index = 0;
  int settings_job = -1;
  bit settings_ready = 1'b0;
  longint accept_cycle [MAX_JOBS];
  longint period_min = 0;
  longint period_max = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("FAIL watchdog at cycle %0d: %0d of %0d results", cycle, result_index, job_count);
      $finish;
    end
  end

  // Drive the pixel phase and the 594 MHz side of the fill, job and result ports
  always @(posedge core_clk) begin
    if (!pixel_phase && core_rst_n) begin
      if (fill_tvalid && fill_tready) begin
        fill_index = fill_index + 1;
      end
      if (job_valid && job_ready) begin
        accept_cycle[job_index] = cycle;
        job_index = job_index + 1;
        settings_ready = 1'b0;
      end
      if (result_valid && result_ready) begin
        if (result_data !== expect_mem[result_index]) begin
          $display("FAIL job %0d: result %024x, expected %024x", result_index, result_data, expect_mem[result_index]);
          errors = errors + 1;
        end else begin
          $display("[%0d] job %0d result %024x matches", cycle, result_index, result_data);
        end
        result_index = result_index + 1;
        result_cycle = cycle;
        if (result_index == job_count) begin
          finish_run();
        end
      end
      fill_tvalid <= fill_index < job_count * BLOCK_BEATS && ($urandom_range(99) >= fill_stall);
      fill_tdata <= fill_mem[fill_index][255:0];
      fill_tuser <= fill_mem[fill_index][257:256];
      fill_tlast <= fill_mem[fill_index][258];
      job_valid <= job_index < job_count && settings_ready && settings_job == job_index;
      job_data <= job_mem[job_index][95:0];
      result_ready <= $urandom_range(99) >= result_stall && cycle - result_cycle >= result_hold;
    end
    pixel_phase <= core_rst_n ? !pixel_phase : 1'b0;
  end

  // Send one ring command and wait for its response
  task automatic ring_command(input bit write, input logic [7:0] address, input logic [15:0] data,
                              output logic [15:0] response);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b0, write, 6'd0, address, data};
    do @(posedge ring_clk); while (!ring_in_ready);
    ring_in_valid <= 1'b0;
    do @(posedge ring_clk); while (!(ring_out_valid && ring_out_ready));
    response = ring_out_data[15:0];
  endtask

  // Program each job's settings before it is offered
  initial begin
    logic [15:0] response;
    logic [15:0] lambda_set;
    logic [1:0] pass_set;
    lambda_set = 16'h0040;
    pass_set = 2'd3;
    wait (ring_rst_n && core_rst_n);
    repeat (8) @(posedge ring_clk);
    for (int job = 0; job < job_count; job++) begin
      wait (job_index == job);
      if (job_mem[job][111:96] != lambda_set || job_mem[job][113:112] != pass_set) begin
        lambda_set = job_mem[job][111:96];
        pass_set = job_mem[job][113:112];
        ring_command(1'b1, 8'h00, lambda_set, response);
        ring_command(1'b1, 8'h01, {14'd0, pass_set}, response);
      end
      do ring_command(1'b0, 8'h03, 16'd0, response); while (response[0]);
      settings_job = job;
      settings_ready = 1'b1;
    end
  end

  // Measure the job period and the turnarounds
  longint last_read = -1;
  longint gap_step_max = 0;
  longint gap_pass_max = 0;
  longint gap_pass_min = 1000;
  bit gap_pass;

  always @(posedge core_clk) begin
    if (dut.u_seq.rd_valid) begin
      if (last_read >= 0 && dut.u_seq.init_q == 1'b0 && dut.u_seq.row_q == 0 && dut.u_seq.rd_beat == 0) begin
        gap_pass = dut.u_seq.index_q == 0;
        if (gap_pass && cycle - last_read > gap_pass_max) gap_pass_max = cycle - last_read;
        if (gap_pass && cycle - last_read < gap_pass_min) gap_pass_min = cycle - last_read;
        if (!gap_pass && cycle - last_read > gap_step_max) gap_step_max = cycle - last_read;
      end
      last_read = cycle;
      if (dut.u_seq.job_release) last_read = -1;
    end
  end

  // Check the buffer order: target rows written two cycles ahead of a read,
  // and formation reading a slot only after its last write
  longint target_written [16];
  longint slot_written [2][4];

  always @(posedge core_clk) begin
    if (dut.target_wr_req) begin
      target_written[dut.target_wr_addr[3:0]] = cycle;
    end
    if (dut.target_rd_req && cycle - target_written[dut.target_rd_addr[3:0]] < 2) begin
      $display("FAIL cycle %0d: target row %0d read %0d cycles after its write", cycle,
               dut.target_rd_addr, cycle - target_written[dut.target_rd_addr[3:0]]);
      errors = errors + 1;
    end
    for (int list = 0; list < 2; list++) begin
      if (dut.pred_wr_req[list]) begin
        slot_written[list][dut.pred_wr_addr[5:4]] = cycle;
      end
      if (dut.pred_rd_req[list] && slot_written[list][dut.pred_rd_addr[5:4]] >= cycle) begin
        $display("FAIL cycle %0d: formation reads list %0d slot %0d while it is written", cycle,
                 list, dut.pred_rd_addr[5:4]);
        errors = errors + 1;
      end
    end
  end

  task automatic finish_run();
    longint period;
    for (int job = 1; job < job_count; job++) begin
      period = accept_cycle[job] - accept_cycle[job-1];
      if (period_min == 0 || period < period_min) period_min = period;
      if (period > period_max) period_max = period;
    end
    $display("FIGURE samples_per_cycle %0d", SAMPLES_PER_CYCLE);
    $display("FIGURE job_period_min %0d", period_min);
    $display("FIGURE job_period_max %0d", period_max);
    $display("FIGURE step_turnaround_max %0d", gap_step_max);
    $display("FIGURE pass_turnaround %0d %0d", gap_pass_min, gap_pass_max);
    if (errors == 0) begin
      $display("PASS %s: %0d results", case_name, job_count);
    end else begin
      $display("FAIL %s: %0d of %0d results wrong", case_name, errors, job_count);
    end
    $finish;
  endtask

  // Load the case and release the resets
  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "r1_phase0";
    if (!$value$plusargs("result_stall=%d", result_stall)) result_stall = 0;
    if (!$value$plusargs("fill_stall=%d", fill_stall)) fill_stall = 0;
    if (!$value$plusargs("result_hold=%d", result_hold)) result_hold = 0;
    $readmemh({"tests/cases/", case_name, ".count.hex"}, count_mem);
    job_count = int'(count_mem[0]);
    $readmemh({"tests/cases/", case_name, ".jobs.hex"}, job_mem, 0, job_count - 1);
    $readmemh({"tests/cases/", case_name, ".results.hex"}, expect_mem, 0, job_count - 1);
    $readmemh({"tests/cases/", case_name, ".fill.hex"}, fill_mem, 0, job_count * BLOCK_BEATS - 1);
    $display("case %s: %0d jobs, result stall %0d%%, fill stall %0d%%, result hold %0d cycles", case_name, job_count,
             result_stall, fill_stall, result_hold);
    #20000;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

endmodule
