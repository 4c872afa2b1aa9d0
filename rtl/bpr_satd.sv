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
  localparam int GROUP_COLUMNS = 2;
  localparam int GROUPS = COEFFICIENTS / GROUP_COLUMNS;
  localparam int ROW_WIDTH = 16;
  localparam int ACCUMULATOR_WIDTH = 19;
  localparam int MAGNITUDE_WIDTH = ACCUMULATOR_WIDTH - 1;
  localparam int MAGNITUDE_ROWS = 12;
  localparam int SUM_WIDTH = 23;
  localparam int RUNNING_WIDTH = 20;
  localparam int FINAL_ROWS = 1 + 2 * LANES + (LANES > 1 ? 1 : 0);

  // A quadrant column is complete after rows 7 and 15 of its beat. Each such event adds its
  // quadrants to a running sum, which restarts at the first event of a block.
  logic                                         quadrant_done;
  logic                                         first_done;
  logic [SATD_LATENCY-2:0]                      done_pipe;
  logic [SATD_LATENCY-2:0]                      first_pipe;
  logic [SATD_LATENCY-1:0]                      last_pipe;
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
      for (int point = 0; point < POINTS; point++) begin
        row_transform[lane*POINTS + point] = value[point];
      end
    end
  end

  // Decode the accumulate controls of the next stage
  logic                                         clear;
  logic [POINTS-1:0]                            negate;

  assign clear = res_row[2:0] == 3'd0;

  always_comb begin
    for (int output_index = 0; output_index < POINTS; output_index++) begin
      negate[output_index] = ^(3'(output_index) & res_row[2:0]);
    end
  end

  // Stage 1: row transform
  logic [S-1:0][ROW_WIDTH-1:0]                  s1_row_transform;
  logic                                         s1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_row_transform <= row_transform;
  end

  // Accumulate the column transform, one quadrant column per lane and beat. A negated row adds
  // the complement of its transform, and the four complemented rows of every output index
  // other than 0 are completed by starting that sum at 4.
  typedef logic [POINTS-1:0][POINTS-1:0][ACCUMULATOR_WIDTH-1:0] quadrant_t;

  quadrant_t [QUADRANT_COLUMNS-1:0]             accumulator;
  quadrant_t [LANES-1:0]                        accumulated;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int OUTPUT_INDEX = group * GROUP_COLUMNS / POINTS;
      localparam int FIRST_COLUMN = group * GROUP_COLUMNS % POINTS;

      logic               group_hold;
      logic               group_clear;
      logic               group_negate;

      if (OUTPUT_INDEX == 0) begin : g_plain
        bpr_replica #(
          .WIDTH (1)
        ) u_control (
          .clk (clk),
          .d   (!clear),
          .q   (group_hold)
        );

        assign group_clear = 1'b0;
        assign group_negate = 1'b0;
      end else begin : g_signed
        bpr_replica #(
          .WIDTH (3)
        ) u_control (
          .clk (clk),
          .d   ({negate[OUTPUT_INDEX], clear, !clear}),
          .q   ({group_negate, group_clear, group_hold})
        );
      end

      for (genvar column = FIRST_COLUMN; column < FIRST_COLUMN + GROUP_COLUMNS; column++) begin : g_column
        logic [ACCUMULATOR_WIDTH-1:0] previous;

        always_comb begin
          previous = {ACCUMULATOR_WIDTH{group_hold}} & accumulator[lane][OUTPUT_INDEX][column];
          previous[2] = previous[2] | group_clear;
        end

        assign accumulated[lane][OUTPUT_INDEX][column] = previous
          + ({ACCUMULATOR_WIDTH{group_negate}} ^ ACCUMULATOR_WIDTH'($signed(s1_row_transform[lane*POINTS + column])));
      end
    end
  end

  // Rotate the quadrant columns of each lane on every beat. Every residual row comes as all its
  // beats in order, so the column of the current beat is always in the lane's first register
  // and the column just accumulated always in its last, and neither needs a select. A broken
  // beat order would be repaired by the clear at the next quadrant row 0.
  for (genvar quadrant = 0; quadrant < QUADRANT_COLUMNS; quadrant++) begin : g_accumulate
    logic          accumulate_clk;
    quadrant_t     sums;

    bpr_clock_gate u_accumulate_gate (
      .clk       (clk),
      .enable    (s1_valid),
      .scan_en   (scan_en),
      .gated_clk (accumulate_clk)
    );

    if (quadrant + LANES < QUADRANT_COLUMNS) begin : g_pass
      always_ff @(posedge accumulate_clk) begin
        sums <= accumulator[quadrant + LANES];
      end
    end else begin : g_last
      always_ff @(posedge accumulate_clk) begin
        sums <= accumulated[quadrant % LANES];
      end
    end

    assign accumulator[quadrant] = sums;
  end

  // Reduce the absolute values of each completed quadrant, adding the signs in to complete the negation
  logic [LANES-1:0][MAGNITUDE_ROWS-1:0][SUM_WIDTH-1:0] magnitude_partial;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_magnitude
    quadrant_t     complete;
    csa_rows_t     magnitude;
    csa_rows_t     reduced;

    assign complete = accumulator[QUADRANT_COLUMNS - LANES + lane];

    for (genvar coefficient = 0; coefficient < COEFFICIENTS; coefficient++) begin : g_coefficient
      logic [ACCUMULATOR_WIDTH-1:0] value;

      assign value = complete[coefficient / POINTS][coefficient % POINTS];
      assign magnitude[coefficient] = CSA_WIDTH'(value[MAGNITUDE_WIDTH-1:0] ^ {MAGNITUDE_WIDTH{value[MAGNITUDE_WIDTH]}});
      assign magnitude[COEFFICIENTS + coefficient] = CSA_WIDTH'(value[MAGNITUDE_WIDTH]);
    end

    assign reduced = carry_save(magnitude, 2 * COEFFICIENTS, MAGNITUDE_ROWS);

    for (genvar row = 0; row < MAGNITUDE_ROWS; row++) begin : g_kept
      assign magnitude_partial[lane][row] = reduced[row][SUM_WIDTH-1:0];
    end
  end

  // Stage 3: quadrant partial sums
  logic [LANES-1:0][MAGNITUDE_ROWS-1:0][SUM_WIDTH-1:0] s3_magnitude_partial;

  always_ff @(posedge clk) begin
    s3_magnitude_partial <= magnitude_partial;
  end

  // Reduce every quadrant to a sum and carry pair
  logic [LANES-1:0][1:0][SUM_WIDTH-1:0]         quadrant_pair;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_quadrant
    csa_rows_t     rows;
    csa_rows_t     reduced;

    for (genvar row = 0; row < MAGNITUDE_ROWS; row++) begin : g_row
      assign rows[row] = CSA_WIDTH'(s3_magnitude_partial[lane][row]);
    end

    assign rows[CSA_ROWS-1:MAGNITUDE_ROWS] = '0;
    assign reduced = carry_save(rows, MAGNITUDE_ROWS, 2);
    assign quadrant_pair[lane][0] = reduced[0][SUM_WIDTH-1:0];
    assign quadrant_pair[lane][1] = reduced[1][SUM_WIDTH-1:0];
  end

  // Stage 4: quadrant sums in carry-save form
  logic [LANES-1:0][1:0][SUM_WIDTH-1:0]         s4_quadrant_pair;

  always_ff @(posedge clk) begin
    s4_quadrant_pair <= quadrant_pair;
  end

  // Add the quadrants to four times the running sum plus the rounding constant, so that the
  // shift by two rounds the first lane's quadrant exactly. Further lanes are shifted first
  // and bring the carry out of their low bits as a separate row.
  logic [RUNNING_WIDTH-1:0]                     running_sum;
  csa_rows_t                                    final_rows;
  csa_rows_t                                    final_reduced;
  logic [SUM_WIDTH-1:0]                         block_sum;

  always_comb begin
    logic [3:0]           low_sum;
    logic [SUM_WIDTH-1:0] low_carry;
    logic [1:0][SUM_WIDTH-1:0] lane_pair;
    logic [SUM_WIDTH-1:0] pair_row;
    final_rows = '0;
    low_carry = '0;
    final_rows[0] = CSA_WIDTH'({first_pipe[SATD_LATENCY-2] ? '0 : running_sum, 2'b10});
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pair = s4_quadrant_pair[lane];
      for (int row = 0; row < 2; row++) begin
        pair_row = lane_pair[row];
        final_rows[1 + 2*lane + row] = CSA_WIDTH'({pair_row[SUM_WIDTH-1:2], lane == 0 ? pair_row[1:0] : 2'b00});
      end
      if (lane > 0) begin
        pair_row = lane_pair[0];
        low_sum = 4'(pair_row[1:0]) + 4'd2;
        pair_row = lane_pair[1];
        low_sum = low_sum + 4'(pair_row[1:0]);
        low_sum[1:0] = 2'b00;
        low_carry += SUM_WIDTH'(low_sum);
      end
    end
    if (LANES > 1) begin
      final_rows[FINAL_ROWS-1] = CSA_WIDTH'(low_carry);
    end
  end

  assign final_reduced = carry_save(final_rows, FINAL_ROWS, 2);
  assign block_sum = final_reduced[0][SUM_WIDTH-1:0] + final_reduced[1][SUM_WIDTH-1:0];

  // Keep the running sum until the block's last quadrants
  always_ff @(posedge clk) begin
    if (done_pipe[SATD_LATENCY-2]) begin
      running_sum <= block_sum[RUNNING_WIDTH+1:2];
    end
  end

  // Stage 5: saturated SATD
  always_ff @(posedge clk) begin
    if (block_sum[SUM_WIDTH-1:COST_WIDTH+2] != '0) begin
      satd <= COST_MAX;
    end else begin
      satd <= block_sum[COST_WIDTH+1:2];
    end
  end

endmodule
