// Rusizi-BPR Hadamard SATD

module bpr_satd
  import bpr_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,
  input  logic                                          res_valid,
  input  logic [BEAT_WIDTH-1:0]                         res_beat,
  input  logic [3:0]                                    res_row,
  input  logic                                          res_last,
  input  logic [SAMPLES_PER_CYCLE*RESIDUAL_WIDTH-1:0]   res_samples,
  input  logic [TAG_WIDTH-1:0]                          res_tag,
  output logic                                          satd_valid,
  output logic [COST_WIDTH-1:0]                         satd,
  output logic [TAG_WIDTH-1:0]                          satd_tag
);

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int POINTS = 8;
  localparam int LANES = S / POINTS;
  localparam int QUADRANT_COLUMNS = 2;
  localparam int COEFFICIENTS = POINTS * POINTS;
  localparam int ROW_WIDTH = 16;
  localparam int ACCUMULATOR_WIDTH = 19;
  localparam int MAGNITUDE_WIDTH = ACCUMULATOR_WIDTH - 1;
  localparam int QUADRANT_WIDTH = 21;
  localparam int MAGNITUDE_ROWS = 18;
  localparam int NORMAL_WIDTH = QUADRANT_WIDTH - 1;
  localparam int BLOCK_ROWS = 4;
  localparam int CARRY_WIDTH = 5;
  localparam int RUNNING_WIDTH = 20;

  // A quadrant column is complete after rows 7 and 15 of its beat. Each such event adds its
  // quadrants to a running sum, which restarts at the first event of a block.
  logic                                         quadrant_done;
  logic                                         first_done;
  logic [SATD_LATENCY-2:0]                      done_pipe;
  logic [SATD_LATENCY-2:0]                      first_pipe;
  logic [SATD_LATENCY-1:0]                      last_pipe;
  logic [1:0][BEAT_WIDTH-1:0]                   beat_pipe;
  logic [SATD_LATENCY-1:0][TAG_WIDTH-1:0]       tag_pipe;

  assign quadrant_done = res_valid && res_row[2:0] == 3'd7;
  assign first_done = quadrant_done && !res_row[3] && (BEATS_PER_ROW == 1 || res_beat == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_pipe <= '0;
      last_pipe <= '0;
    end else begin
      done_pipe <= {done_pipe[SATD_LATENCY-3:0], quadrant_done};
      last_pipe <= {last_pipe[SATD_LATENCY-2:0], res_valid && res_last};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[SATD_LATENCY-3:0], first_done};
    beat_pipe <= {beat_pipe[0], res_beat};
    tag_pipe <= {tag_pipe[SATD_LATENCY-2:0], res_tag};
  end

  assign satd_valid = last_pipe[SATD_LATENCY-1];
  assign satd_tag = tag_pipe[SATD_LATENCY-1];

  // Transform each group of eight residuals along the row
  logic [S-1:0][ROW_WIDTH-1:0]                  row_transform;

  always_comb begin
    logic [POINTS-1:0][ROW_WIDTH-1:0] value;
    logic [ROW_WIDTH-1:0]             first;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int point = 0; point < POINTS; point++) begin
        value[point] = ROW_WIDTH'($signed(res_samples[RESIDUAL_WIDTH*(lane*POINTS + point) +: RESIDUAL_WIDTH]));
      end
      for (int span = POINTS / 2; span >= 1; span = span / 2) begin
        for (int point = 0; point < POINTS; point++) begin
          if ((point & span) == 0) begin
            first = value[point];
            value[point] = first + value[point+span];
            value[point+span] = first - value[point+span];
          end
        end
      end
      row_transform[lane*POINTS +: POINTS] = value;
    end
  end

  // Stage 1: row transform
  logic                                         s1_valid;
  logic [S-1:0][ROW_WIDTH-1:0]                  s1_row_transform;
  logic [2:0]                                   s1_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_row_transform <= row_transform;
    s1_row <= res_row[2:0];
  end

  // Pick the Hadamard sign of each column transform output for this row
  logic [POINTS-1:0]                            negate;

  always_comb begin
    for (int output_index = 0; output_index < POINTS; output_index++) begin
      negate[output_index] = ^(3'(output_index) & s1_row);
    end
  end

  // Accumulate the column transform, one quadrant column per lane and beat
  typedef logic [POINTS-1:0][POINTS-1:0][ACCUMULATOR_WIDTH-1:0] quadrant_t;

  quadrant_t [QUADRANT_COLUMNS-1:0]             accumulator;
  quadrant_t [LANES-1:0]                        accumulated;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    quadrant_t previous;

    assign previous = accumulator[LANES == QUADRANT_COLUMNS ? lane : 32'(beat_pipe[0])];

    always_comb begin
      for (int output_index = 0; output_index < POINTS; output_index++) begin
        for (int column = 0; column < POINTS; column++) begin
          accumulated[lane][output_index][column] = (s1_row == 3'd0 ? '0 : previous[output_index][column])
            + ({ACCUMULATOR_WIDTH{negate[output_index]}} ^ ACCUMULATOR_WIDTH'($signed(s1_row_transform[lane*POINTS + column])))
            + ACCUMULATOR_WIDTH'(negate[output_index]);
        end
      end
    end
  end

  for (genvar quadrant = 0; quadrant < QUADRANT_COLUMNS; quadrant++) begin : g_accumulate
    logic          accumulate_enable;
    logic          accumulate_clk;
    quadrant_t     sums;

    assign accumulate_enable = s1_valid && (LANES == QUADRANT_COLUMNS || 32'(beat_pipe[0]) == quadrant);

    bpr_clock_gate u_accumulate_gate (
      .clk       (clk),
      .enable    (accumulate_enable),
      .scan_en   (scan_en),
      .gated_clk (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
      sums <= accumulated[quadrant % LANES];
    end

    assign accumulator[quadrant] = sums;
  end

  // Reduce the absolute values of each completed quadrant, adding the signs in to complete the negation
  logic [LANES-1:0][MAGNITUDE_ROWS-1:0][QUADRANT_WIDTH-1:0] magnitude_partial;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_magnitude
    quadrant_t     complete;
    csa_rows_t     magnitude;
    csa_rows_t     reduced;

    assign complete = accumulator[LANES == QUADRANT_COLUMNS ? lane : 32'(beat_pipe[1])];

    for (genvar coefficient = 0; coefficient < COEFFICIENTS; coefficient++) begin : g_coefficient
      logic [ACCUMULATOR_WIDTH-1:0] value;

      assign value = complete[coefficient / POINTS][coefficient % POINTS];
      assign magnitude[coefficient] = CSA_WIDTH'(value[MAGNITUDE_WIDTH-1:0] ^ {MAGNITUDE_WIDTH{value[MAGNITUDE_WIDTH]}});
      assign magnitude[COEFFICIENTS + coefficient] = CSA_WIDTH'(value[MAGNITUDE_WIDTH]);
    end

    assign reduced = carry_save(magnitude, 2 * COEFFICIENTS, MAGNITUDE_ROWS);

    for (genvar row = 0; row < MAGNITUDE_ROWS; row++) begin : g_kept
      assign magnitude_partial[lane][row] = reduced[row][QUADRANT_WIDTH-1:0];
    end
  end

  // Stage 3: quadrant partial sums
  logic [LANES-1:0][MAGNITUDE_ROWS-1:0][QUADRANT_WIDTH-1:0] s3_magnitude_partial;

  always_ff @(posedge clk) begin
    s3_magnitude_partial <= magnitude_partial;
  end

  // Normalise every quadrant as the sum of its rows shifted down by two, plus the carry out of
  // their low bits and the rounding constant, and reduce the quadrants together.
  csa_rows_t                                    normal_rows;
  csa_rows_t                                    block_reduced;
  logic [CARRY_WIDTH-1:0]                       low_carry;

  always_comb begin
    logic [6:0] low_sum;
    normal_rows = '0;
    low_carry = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      low_sum = 7'd2;
      for (int row = 0; row < MAGNITUDE_ROWS; row++) begin
        normal_rows[lane*MAGNITUDE_ROWS + row] = CSA_WIDTH'(s3_magnitude_partial[lane][row][QUADRANT_WIDTH-1:2]);
        low_sum += 7'(s3_magnitude_partial[lane][row][1:0]);
      end
      low_carry += CARRY_WIDTH'(low_sum >> 2);
    end
  end

  assign block_reduced = carry_save(normal_rows, LANES * MAGNITUDE_ROWS, BLOCK_ROWS);

  // Stage 4: block partial sums
  logic [BLOCK_ROWS-1:0][NORMAL_WIDTH-1:0]      s4_block_partial;
  logic [CARRY_WIDTH-1:0]                       s4_low_carry;

  always_ff @(posedge clk) begin
    for (int row = 0; row < BLOCK_ROWS; row++) begin
      s4_block_partial[row] <= block_reduced[row][NORMAL_WIDTH-1:0];
    end
    s4_low_carry <= low_carry;
  end

  // Add the running sum and the low carries
  logic [RUNNING_WIDTH-1:0]                     running_sum;
  csa_rows_t                                    final_rows;
  csa_rows_t                                    final_reduced;
  logic [QUADRANT_WIDTH-1:0]                    block_sum;

  always_comb begin
    final_rows = '0;
    for (int row = 0; row < BLOCK_ROWS; row++) begin
      final_rows[row] = CSA_WIDTH'(s4_block_partial[row]);
    end
    final_rows[BLOCK_ROWS] = CSA_WIDTH'(s4_low_carry);
    final_rows[BLOCK_ROWS+1] = CSA_WIDTH'(first_pipe[SATD_LATENCY-2] ? '0 : running_sum);
  end

  assign final_reduced = carry_save(final_rows, BLOCK_ROWS + 2, 2);
  assign block_sum = final_reduced[0][QUADRANT_WIDTH-1:0] + final_reduced[1][QUADRANT_WIDTH-1:0];

  // Keep the running sum until the block's last quadrants
  always_ff @(posedge clk) begin
    if (done_pipe[SATD_LATENCY-2]) begin
      running_sum <= block_sum[RUNNING_WIDTH-1:0];
    end
  end

  // Stage 5: saturated SATD
  always_ff @(posedge clk) begin
    if (block_sum[QUADRANT_WIDTH-1:COST_WIDTH] != '0) begin
      satd <= COST_MAX;
    end else begin
      satd <= block_sum[COST_WIDTH-1:0];
    end
  end

endmodule
