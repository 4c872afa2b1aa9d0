// Rusizi-BPR shared constants

package bpr_pkg;

  // sizing
  localparam int SAMPLES_PER_CYCLE = 8;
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
  localparam int SATD_LATENCY = 5;

  // carry-save adder trees
  localparam int CSA_ROWS = 128;
  localparam int CSA_WIDTH = 24;
  typedef logic [CSA_ROWS-1:0][CSA_WIDTH-1:0] csa_rows_t;

  // Reduce rows 0 to count-1 to the first target rows with full adders, level by level
  function automatic csa_rows_t carry_save(input csa_rows_t rows, input int count, input int target);
    csa_rows_t level;
    csa_rows_t next;
    int size;
    int groups;
    int index;
    level = rows;
    size = count;
    while (size > target) begin
      groups = size / 3;
      if (groups > size - target) begin
        groups = size - target;
      end
      next = '0;
      for (int group = 0; group < groups; group++) begin
        next[2*group] = level[3*group] ^ level[3*group+1] ^ level[3*group+2];
        next[2*group+1] = ((level[3*group] & level[3*group+1]) | (level[3*group] & level[3*group+2]) | (level[3*group+1] & level[3*group+2])) << 1;
      end
      index = 2 * groups;
      for (int row = 3 * groups; row < size; row++) begin
        next[index] = level[row];
        index++;
      end
      level = next;
      size = index;
    end
    return level;
  endfunction

  // HEVC luma taps, row = phase
  function automatic int tap(input int phase, input int index);
    int taps [8];
    case (phase)
      0: taps = '{0, 0, 0, 64, 0, 0, 0, 0};
      1: taps = '{-1, 4, -10, 58, 17, -5, 1, 0};
      2: taps = '{-1, 4, -11, 40, 40, -11, 4, -1};
      3: taps = '{0, 1, -5, 17, 58, -10, 4, -1};
      default: taps = '{0, 0, 0, 0, 0, 0, 0, 0};
    endcase
    return taps[index];
  endfunction

endpackage
