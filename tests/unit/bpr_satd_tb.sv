// SATD unit testbench

module bpr_satd_tb;
  import bpr_pkg::*;

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int TAG_WIDTH = 8;
  localparam int MAX_BLOCKS = 256;

  `include "unit_bench.svh"

  logic                              res_valid = 1'b0;
  logic [BEAT_WIDTH-1:0]             res_beat = '0;
  logic [3:0]                        res_row = '0;
  logic                              res_last = 1'b0;
  logic [S*RESIDUAL_WIDTH-1:0]       res_samples = '0;
  logic [TAG_WIDTH-1:0]              res_tag = '0;
  logic                              satd_valid;
  logic [COST_WIDTH-1:0]             satd;
  logic [TAG_WIDTH-1:0]              satd_tag;

  bpr_satd #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .res_valid   (res_valid),
    .res_beat    (res_beat),
    .res_row     (res_row),
    .res_last    (res_last),
    .res_samples (res_samples),
    .res_tag     (res_tag),
    .satd_valid  (satd_valid),
    .satd        (satd),
    .satd_tag    (satd_tag)
  );

  logic [16*RESIDUAL_WIDTH-1:0]  residuals [MAX_BLOCKS*16];
  logic [19:0]                   expected [MAX_BLOCKS+1];
  int                            checked = 0;
  logic [TAG_WIDTH-1:0]          issued_tag [$];
  longint                        issued_cycle [$];

  // Check latency, tag and value of every SATD
  always @(posedge clk) begin
    if (!rst && satd_valid) begin
      if (issued_tag.size() == 0) begin
        $display("ERROR cycle %0d: SATD with no block issued", cycle);
        errors++;
      end else begin
        if (satd_tag != issued_tag[0] || cycle - issued_cycle[0] != longint'(SATD_LATENCY)) begin
          $display("ERROR cycle %0d: tag %0d latency %0d, expected tag %0d latency %0d",
                   cycle, satd_tag, cycle - issued_cycle[0], issued_tag[0], SATD_LATENCY);
          errors++;
        end
        void'(issued_tag.pop_front());
        void'(issued_cycle.pop_front());
      end
      if (20'(satd) != expected[int'(satd_tag) + 1]) begin
        $display("ERROR block %0d: SATD %0d, expected %0d", satd_tag, satd, expected[int'(satd_tag) + 1]);
        errors++;
      end
      checked++;
    end
  end

  // Idle with junk on the inputs
  task automatic idle_cycles();
    while ($urandom_range(99) < gap_percent) begin
      res_valid = 1'b0;
      res_last = 1'($urandom);
      res_row = 4'($urandom);
      res_beat = BEAT_WIDTH'($urandom);
      for (int lane = 0; lane < S; lane++) begin
        res_samples[RESIDUAL_WIDTH*lane +: RESIDUAL_WIDTH] = RESIDUAL_WIDTH'($urandom);
      end
      @(negedge clk);
    end
  endtask

  initial begin
    int count;
    $readmemh("tests/cases/unit_satd_residuals.hex", residuals);
    $readmemh("tests/cases/unit_satd_expected.hex", expected);
    count = int'(expected[0]);
    start_bench();
    $display("bpr_satd: S = %0d, %0d blocks, %0d%% gaps", S, count, gap_percent);

    // Send 16 residual rows per block
    for (int block = 0; block < count; block++) begin
      for (int row = 0; row < 16; row++) begin
        for (int beat = 0; beat < BEATS_PER_ROW; beat++) begin
          idle_cycles();
          res_valid = 1'b1;
          res_beat = BEAT_WIDTH'(beat);
          res_row = 4'(row);
          res_last = row == 15 && beat == BEATS_PER_ROW - 1;
          res_samples = residuals[block*16 + row][RESIDUAL_WIDTH*S*beat +: RESIDUAL_WIDTH*S];
          res_tag = TAG_WIDTH'(block);
          if (res_last) begin
            issued_tag.push_back(res_tag);
            issued_cycle.push_back(cycle);
          end
          @(negedge clk);
        end
      end
      if (block % 20 == 19) begin
        $display("  %0d blocks sent", block + 1);
      end
    end
    res_valid = 1'b0;
    repeat (12) @(negedge clk);
    finish_bench("bpr_satd", checked, count, issued_tag.size());
  end

endmodule
