// Rusizi-BPR shared constants

package bpr_pkg;

  // sizing
  localparam int SAMPLES_PER_CYCLE = 16;
  localparam int BEATS_PER_ROW = 16 / SAMPLES_PER_CYCLE;
  localparam int BEAT_WIDTH = 1;

  // block and window geometry
  localparam int BLOCK_SIZE = 16;
  localparam int WINDOW_SIZE = 48;
  localparam int HALF_WIDTH = 24;
  localparam int FILTER_TAPS = 8;
  localparam int STREAM_ROWS = BLOCK_SIZE + FILTER_TAPS - 1;

  // sample widths
  localparam int SAMPLE_WIDTH = 10;
  localparam int PRED_WIDTH = 17;
  localparam int STORED_WIDTH = 16;
  localparam int RESIDUAL_WIDTH = 13;
  localparam int COST_WIDTH = 18;
  localparam int VECTOR_WIDTH = 12;
  localparam int LAMBDA_WIDTH = 16;
  localparam logic [COST_WIDTH-1:0] COST_MAX = '1;

  // pipeline latencies
  localparam int INTERP_LATENCY = 7;
  localparam int SATD_LATENCY = 4;

  // HEVC luma taps, row = phase
  function automatic int tap(input int phase, input int index);
    int taps [4][8];
    taps[0] = '{0, 0, 0, 64, 0, 0, 0, 0};
    taps[1] = '{-1, 4, -10, 58, 17, -5, 1, 0};
    taps[2] = '{-1, 4, -11, 40, 40, -11, 4, -1};
    taps[3] = '{0, 1, -5, 17, 58, -10, 4, -1};
    return taps[phase][index];
  endfunction

endpackage
