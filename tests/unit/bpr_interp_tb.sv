// Interpolation unit testbench

module bpr_interp_tb;
  import bpr_pkg::*;

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int TAG_WIDTH = 16;
  localparam int MAX_CANDIDATES = 256;

  `include "unit_bench.svh"

  logic                                 rd_valid = 1'b0;
  logic                                 rd_bank = 1'b0;
  logic                                 rd_list = 1'b0;
  logic [4:0]                           rd_x0 = '0;
  logic [1:0]                           rd_px = '0;
  logic [1:0]                           rd_py = '0;
  logic [BEAT_WIDTH-1:0]                rd_beat = '0;
  logic [TAG_WIDTH-1:0]                 rd_tag = '0;
  logic [5:0]                           rd_addr = '0;
  logic [8*256-1:0]                     win_rd_data = '0;
  logic                                 pred_valid;
  logic [BEAT_WIDTH-1:0]                pred_beat;
  logic [S*PRED_WIDTH-1:0]              pred_samples;
  logic [TAG_WIDTH-1:0]                 pred_tag;

  bpr_interp #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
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

  logic [239:0]              window_memory [8*48];
  logic [15:0]               candidates [MAX_CANDIDATES+1];
  logic [16*PRED_WIDTH-1:0]  expected [MAX_CANDIDATES*16];
  int                        checked = 0;
  logic [TAG_WIDTH-1:0]      issued_tag [$];
  longint                    issued_cycle [$];
  logic [BEAT_WIDTH-1:0]     issued_beat [$];

  // Model the window SRAMs, junk when not read
  always @(posedge clk) begin
    for (int word = 0; word < 8 * 8; word++) begin
      win_rd_data[32*word +: 32] <= $urandom;
    end
    if (rd_valid) begin
      for (int sram = 0; sram < 8; sram++) begin
        win_rd_data[256*sram +: 240] <= window_memory[sram*48 + 32'(rd_addr)];
      end
    end
  end

  // Check latency, tag and samples of every output beat
  always @(posedge clk) begin
    if (!rst && pred_valid) begin
      int candidate;
      int row;
      if (issued_tag.size() == 0) begin
        $display("ERROR cycle %0d: output with nothing issued", cycle);
        errors++;
      end else begin
        if (pred_tag != issued_tag[0] || pred_beat != issued_beat[0] || cycle - issued_cycle[0] != longint'(INTERP_LATENCY)) begin
          $display("ERROR cycle %0d: tag %h beat %0d latency %0d, expected tag %h beat %0d latency %0d",
                   cycle, pred_tag, pred_beat, cycle - issued_cycle[0], issued_tag[0], issued_beat[0], INTERP_LATENCY);
          errors++;
        end
        void'(issued_tag.pop_front());
        void'(issued_cycle.pop_front());
        void'(issued_beat.pop_front());
      end
      candidate = int'(pred_tag[TAG_WIDTH-1:5]);
      row = int'(pred_tag[4:0]);
      if (row >= FILTER_TAPS - 1) begin
        for (int lane = 0; lane < S; lane++) begin
          logic [PRED_WIDTH-1:0] want;
          want = expected[candidate*16 + row - (FILTER_TAPS - 1)][PRED_WIDTH*(int'(pred_beat)*S + lane) +: PRED_WIDTH];
          if (pred_samples[PRED_WIDTH*lane +: PRED_WIDTH] != want) begin
            if (errors < 20) begin
              $display("ERROR candidate %0d row %0d column %0d: got %0d, expected %0d", candidate,
                       row - (FILTER_TAPS - 1), int'(pred_beat)*S + lane,
                       $signed(pred_samples[PRED_WIDTH*lane +: PRED_WIDTH]), $signed(want));
            end
            errors++;
          end
        end
        checked++;
      end
    end
  end

  task automatic idle_cycles();
    while ($urandom_range(99) < gap_percent) begin
      rd_valid = 1'b0;
      rd_bank = 1'($urandom);
      rd_list = 1'($urandom);
      rd_x0 = 5'($urandom);
      @(negedge clk);
    end
  endtask

  initial begin
    int count;
    $readmemh("tests/cases/unit_interp_windows.hex", window_memory);
    $readmemh("tests/cases/unit_interp_candidates.hex", candidates);
    $readmemh("tests/cases/unit_interp_expected.hex", expected);
    count = int'(candidates[0]);
    start_bench();
    $display("bpr_interp: S = %0d, %0d candidates, %0d%% gaps", S, count, gap_percent);

    // Stream 23 window rows per candidate
    for (int candidate = 0; candidate < count; candidate++) begin
      logic [15:0] fields;
      fields = candidates[candidate + 1];
      for (int row = 0; row < STREAM_ROWS; row++) begin
        for (int beat = 0; beat < BEATS_PER_ROW; beat++) begin
          idle_cycles();
          rd_valid = 1'b1;
          rd_bank = fields[15];
          rd_list = fields[14];
          rd_x0 = fields[13:9];
          rd_addr = 6'(fields[8:4]) + 6'(row);
          rd_px = fields[3:2];
          rd_py = fields[1:0];
          rd_beat = BEAT_WIDTH'(beat);
          rd_tag = TAG_WIDTH'(candidate * 32 + row);
          issued_tag.push_back(rd_tag);
          issued_cycle.push_back(cycle);
          issued_beat.push_back(rd_beat);
          @(negedge clk);
        end
      end
      if (candidate % 50 == 49) begin
        $display("  %0d candidates sent", candidate + 1);
      end
    end
    rd_valid = 1'b0;
    repeat (12) @(negedge clk);
    finish_bench("bpr_interp", checked, count * 16 * BEATS_PER_ROW, issued_tag.size());
  end

endmodule
