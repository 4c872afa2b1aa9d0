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
  localparam int GROUPS = S / POINTS;
  localparam int COEFFICIENTS = POINTS * POINTS;
  localparam int ROW_WIDTH = 16;
  localparam int ACCUMULATOR_WIDTH = 19;
  localparam int MAGNITUDE_WIDTH = ACCUMULATOR_WIDTH - 1;
  localparam int QUADRANT_WIDTH = 21;
  localparam int KEPT_ROWS = 4;
  localparam int HALF_WIDTH_SUM = 20;
  localparam int FINAL_ROWS = 2 * KEPT_ROWS + 3;

  // Control through the stages, index n for stage n + 1
  logic                                         row_top_done;
  logic                                         row_bottom_done;
  logic [SATD_LATENCY-2:0]                      top_pipe;
  logic [SATD_LATENCY-1:0]                      bottom_pipe;
  logic [SATD_LATENCY-1:0][TAG_WIDTH-1:0]       tag_pipe;

  assign row_top_done = res_valid && res_row == 4'd7 && 32'(res_beat) == BEATS_PER_ROW - 1;
  assign row_bottom_done = res_valid && res_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      top_pipe <= '0;
      bottom_pipe <= '0;
    end else begin
      top_pipe <= {top_pipe[SATD_LATENCY-3:0], row_top_done};
      bottom_pipe <= {bottom_pipe[SATD_LATENCY-2:0], row_bottom_done};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[SATD_LATENCY-2:0], res_tag};
  end

  assign satd_valid = bottom_pipe[SATD_LATENCY-1];
  assign satd_tag = tag_pipe[SATD_LATENCY-1];

  // Transform each group of eight residuals along the row
  logic [S-1:0][ROW_WIDTH-1:0]                  row_transform;

  always_comb begin
    logic [POINTS-1:0][ROW_WIDTH-1:0] value;
    logic [ROW_WIDTH-1:0]             first;
    for (int group = 0; group < GROUPS; group++) begin
      for (int point = 0; point < POINTS; point++) begin
        value[point] = ROW_WIDTH'($signed(res_samples[RESIDUAL_WIDTH*(group*POINTS + point) +: RESIDUAL_WIDTH]));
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
      row_transform[group*POINTS +: POINTS] = value;
    end
  end

  // Stage 1: row transform
  logic                                         s1_valid;
  logic [S-1:0][ROW_WIDTH-1:0]                  s1_row_transform;
  logic [BEAT_WIDTH-1:0]                        s1_beat;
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
    s1_beat <= res_beat;
    s1_row <= res_row[2:0];
  end

  // Pick the Hadamard sign of each column transform output for this row
  logic [POINTS-1:0]                            negate;

  always_comb begin
    for (int output_index = 0; output_index < POINTS; output_index++) begin
      negate[output_index] = ^(3'(output_index) & s1_row);
    end
  end

  // Accumulate the column transforms of the left and right quadrants
  logic [1:0][POINTS-1:0][POINTS-1:0][ACCUMULATOR_WIDTH-1:0] accumulator;

  for (genvar quadrant = 0; quadrant < 2; quadrant++) begin : g_accumulate
    localparam int GROUP = GROUPS == 2 ? quadrant : 0;

    logic                                                   accumulate_enable;
    logic                                                   accumulate_clk;
    logic [POINTS-1:0][POINTS-1:0][ACCUMULATOR_WIDTH-1:0]   sums;

    assign accumulate_enable = s1_valid && (BEATS_PER_ROW == 1 || 32'(s1_beat) == quadrant);

    bpr_clock_gate u_accumulate_gate (
      .clk       (clk),
      .enable    (accumulate_enable),
      .scan_en   (scan_en),
      .gated_clk (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
      for (int output_index = 0; output_index < POINTS; output_index++) begin
        for (int column = 0; column < POINTS; column++) begin
          sums[output_index][column] <= (s1_row == 3'd0 ? '0 : sums[output_index][column])
            + ({ACCUMULATOR_WIDTH{negate[output_index]}} ^ ACCUMULATOR_WIDTH'($signed(s1_row_transform[GROUP*POINTS + column])))
            + ACCUMULATOR_WIDTH'(negate[output_index]);
        end
      end
    end

    assign accumulator[quadrant] = sums;
  end

  // Reduce the absolute values of each quadrant, adding the signs in to complete the negation
  logic [1:0][KEPT_ROWS-1:0][QUADRANT_WIDTH-1:0] quadrant_partial;

  for (genvar quadrant = 0; quadrant < 2; quadrant++) begin : g_magnitude
    csa_rows_t magnitude;
    csa_rows_t reduced;

    for (genvar coefficient = 0; coefficient < COEFFICIENTS; coefficient++) begin : g_coefficient
      logic [ACCUMULATOR_WIDTH-1:0] value;

      assign value = accumulator[quadrant][coefficient / POINTS][coefficient % POINTS];
      assign magnitude[coefficient] = CSA_WIDTH'(value[MAGNITUDE_WIDTH-1:0] ^ {MAGNITUDE_WIDTH{value[MAGNITUDE_WIDTH]}});
      assign magnitude[COEFFICIENTS + coefficient] = CSA_WIDTH'(value[MAGNITUDE_WIDTH]);
    end

    assign reduced = carry_save(magnitude, 2 * COEFFICIENTS, KEPT_ROWS);

    for (genvar row = 0; row < KEPT_ROWS; row++) begin : g_kept
      assign quadrant_partial[quadrant][row] = reduced[row][QUADRANT_WIDTH-1:0];
    end
  end

  // Stage 3: quadrant partial sums
  logic [1:0][KEPT_ROWS-1:0][QUADRANT_WIDTH-1:0] s3_quadrant_partial;

  always_ff @(posedge clk) begin
    s3_quadrant_partial <= quadrant_partial;
  end

  // Normalise each quadrant as the sum of its rows shifted down, plus the carry of their low bits
  // and of the rounding constant, then add the top half held from row 7.
  logic [HALF_WIDTH_SUM-1:0]                    top_half;
  csa_rows_t                                    final_rows;
  csa_rows_t                                    reduced;
  logic [QUADRANT_WIDTH-1:0]                    block_sum;

  always_comb begin
    logic [3:0] low_sum;
    final_rows = '0;
    for (int quadrant = 0; quadrant < 2; quadrant++) begin
      low_sum = 4'd2;
      for (int row = 0; row < KEPT_ROWS; row++) begin
        final_rows[quadrant*KEPT_ROWS + row] = CSA_WIDTH'(s3_quadrant_partial[quadrant][row] >> 2);
        low_sum += 4'(s3_quadrant_partial[quadrant][row][1:0]);
      end
      final_rows[2*KEPT_ROWS + quadrant] = CSA_WIDTH'(low_sum >> 2);
    end
    final_rows[2*KEPT_ROWS + 2] = CSA_WIDTH'(bottom_pipe[2] ? top_half : '0);
  end

  assign reduced = carry_save(final_rows, FINAL_ROWS, 2);
  assign block_sum = reduced[0][QUADRANT_WIDTH-1:0] + reduced[1][QUADRANT_WIDTH-1:0];

  // Hold the top half until row 15
  always_ff @(posedge clk) begin
    if (top_pipe[2]) begin
      top_half <= block_sum[HALF_WIDTH_SUM-1:0];
    end
  end

  // Stage 4: saturated SATD
  always_ff @(posedge clk) begin
    if (block_sum[QUADRANT_WIDTH-1:COST_WIDTH] != '0) begin
      satd <= COST_MAX;
    end else begin
      satd <= block_sum[COST_WIDTH-1:0];
    end
  end

endmodule
