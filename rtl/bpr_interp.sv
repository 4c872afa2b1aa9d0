// Rusizi-BPR interpolation filters

module bpr_interp
  import bpr_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic                                      rd_valid,
  input  logic                                      rd_bank,
  input  logic                                      rd_list,
  input  logic [4:0]                                rd_x0,
  input  logic [1:0]                                rd_px,
  input  logic [1:0]                                rd_py,
  input  logic [BEAT_WIDTH-1:0]                     rd_beat,
  input  logic [TAG_WIDTH-1:0]                      rd_tag,
  input  logic [8*256-1:0]                          win_rd_data,
  output logic                                      pred_valid,
  output logic [BEAT_WIDTH-1:0]                     pred_beat,
  output logic [SAMPLES_PER_CYCLE*PRED_WIDTH-1:0]   pred_samples,
  output logic [TAG_WIDTH-1:0]                      pred_tag
);

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int ROW_INPUTS = S + FILTER_TAPS - 1;
  localparam int DELAY_ROWS = FILTER_TAPS - 1;
  localparam int STACK_WIDTH = 2 * HALF_WIDTH * SAMPLE_WIDTH;
  localparam int OFFSET_WIDTH = 6;
  localparam int T_WIDTH = 16;
  localparam int ROW_SUM_WIDTH = 18;
  localparam int COLUMN_SUM_WIDTH = 23;
  localparam int COLUMN_SHIFT = 6;
  localparam int KEPT_ROWS = 3;
  localparam int SLOT_GROUPS = 4;
  localparam int ROW_PHASE_COPIES = 2;

  // Signed power-of-two digits of the taps by phase, one adder tree row per slot
  localparam int SLOTS = 16;
  function automatic int slot_tap(input int slot);
    case (slot)
      0: return 0;
      1: return 1;
      2, 3, 4: return 2;
      5, 6, 7: return 3;
      8, 9, 10: return 4;
      11, 12, 13: return 5;
      14: return 6;
      default: return 7;
    endcase
  endfunction

  function automatic int slot_digit(input int slot, input int index);
    logic [SLOTS*4*8-1:0] digits;
    digits = {
      -8'sd1, -8'sd1, 8'sd0, 8'sd0,
      8'sd4, 8'sd4, 8'sd1, 8'sd0,
      8'sd0, -8'sd1, 8'sd0, 8'sd0,
      -8'sd2, -8'sd2, -8'sd1, 8'sd0,
      -8'sd8, -8'sd8, -8'sd4, 8'sd0,
      -8'sd2, 8'sd0, 8'sd0, 8'sd0,
      -8'sd4, 8'sd8, 8'sd1, 8'sd0,
      8'sd64, 8'sd32, 8'sd16, 8'sd0,
      8'sd0, 8'sd0, -8'sd2, 8'sd0,
      8'sd1, 8'sd8, -8'sd4, 8'sd0,
      8'sd16, 8'sd32, 8'sd64, 8'sd64,
      8'sd0, -8'sd1, 8'sd0, 8'sd0,
      -8'sd1, -8'sd2, -8'sd2, 8'sd0,
      -8'sd4, -8'sd8, -8'sd8, 8'sd0,
      8'sd1, 8'sd4, 8'sd4, 8'sd0,
      8'sd0, -8'sd1, -8'sd1, 8'sd0
    };
    return int'($signed(digits[8*(4*slot + index) +: 8]));
  endfunction

  function automatic int digit_shift(input int digit);
    int magnitude;
    int shift;
    magnitude = digit < 0 ? -digit : digit;
    shift = 0;
    while (magnitude > 1) begin
      magnitude = magnitude / 2;
      shift++;
    end
    return shift;
  endfunction

  function automatic int negative_weight(input logic [1:0] phase);
    int weight;
    weight = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_digit(slot, phase) < 0) begin
        weight += -slot_digit(slot, phase);
      end
    end
    return weight;
  endfunction

  // An operand u stands for u - bias and a negative digit takes the complement mask - u,
  // so that every row is non-negative. One constant row per phase restores the sum. Each group
  // of slots takes its own copy of the one-hot phase.
  function automatic csa_rows_t filter_rows(input logic [FILTER_TAPS-1:0][15:0] operand, input int mask, input int bias,
                                            input logic [SLOT_GROUPS-1:0][3:0] phase);
    csa_rows_t rows;
    logic [CSA_WIDTH-1:0] term;
    logic [3:0] slot_phase;
    rows = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_phase = phase[slot*SLOT_GROUPS/SLOTS];
      for (int index = 0; index < 4; index++) begin
        if (slot_digit(slot, index) < 0) begin
          term = CSA_WIDTH'(operand[slot_tap(slot)] ^ 16'(mask)) << digit_shift(slot_digit(slot, index));
          rows[slot] |= {CSA_WIDTH{slot_phase[index]}} & term;
        end else if (slot_digit(slot, index) > 0) begin
          term = CSA_WIDTH'(operand[slot_tap(slot)]) << digit_shift(slot_digit(slot, index));
          rows[slot] |= {CSA_WIDTH{slot_phase[index]}} & term;
        end
      end
    end
    for (int index = 0; index < 4; index++) begin
      rows[SLOTS] |= {CSA_WIDTH{phase[SLOT_GROUPS-1][index]}} & CSA_WIDTH'(-64 * bias - mask * negative_weight(2'(index)));
    end
    return rows;
  endfunction

  // Valid, beat and tag through every stage, index n for stage n + 1
  logic [INTERP_LATENCY-1:0]                     valid_pipe;
  logic [INTERP_LATENCY-1:0][BEAT_WIDTH-1:0]     beat_pipe;
  logic [INTERP_LATENCY-1:0][TAG_WIDTH-1:0]      tag_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[INTERP_LATENCY-2:0], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_pipe <= {beat_pipe[INTERP_LATENCY-2:0], rd_beat};
    tag_pipe <= {tag_pipe[INTERP_LATENCY-2:0], rd_tag};
  end

  assign pred_valid = valid_pipe[INTERP_LATENCY-1];
  assign pred_beat = beat_pipe[INTERP_LATENCY-1];
  assign pred_tag = tag_pipe[INTERP_LATENCY-1];

  // Stage 1: window SRAMs being read
  logic                          s1_bank;
  logic                          s1_list;
  logic [4:0]                    s1_x0;
  logic [1:0]                    s1_px;
  logic [1:0]                    s1_py;

  always_ff @(posedge clk) begin
    s1_bank <= rd_bank;
    s1_list <= rd_list;
    s1_x0 <= rd_x0;
    s1_px <= rd_px;
    s1_py <= rd_py;
  end

  // Select the list inside each bank stack
  logic [1:0][STACK_WIDTH-1:0]   stack_row;

  always_comb begin
    logic [STACK_WIDTH-1:0] bank_row;
    for (int bank = 0; bank < 2; bank++) begin
      for (int half = 0; half < 2; half++) begin
        if (s1_list) begin
          bank_row[half*STACK_WIDTH/2 +: STACK_WIDTH/2] = win_rd_data[256*(bank*4 + 2 + half) +: STACK_WIDTH/2];
        end else begin
          bank_row[half*STACK_WIDTH/2 +: STACK_WIDTH/2] = win_rd_data[256*(bank*4 + half) +: STACK_WIDTH/2];
        end
      end
      stack_row[bank] = bank_row;
    end
  end

  // Add the beat's column offset
  logic [OFFSET_WIDTH-1:0]       column_offset;

  assign column_offset = OFFSET_WIDTH'(s1_x0) + OFFSET_WIDTH'(BEATS_PER_ROW > 1 ? 32'(beat_pipe[0]) * S : 0);

  // Stage 2: SRAM data registered near the pins
  logic [1:0][STACK_WIDTH-1:0]   s2_stack_row;
  logic [1:0]                    s2_px;
  logic [1:0]                    s2_py;

  always_ff @(posedge clk) begin
    s2_stack_row <= stack_row;
    s2_px <= s1_px;
    s2_py <= s1_py;
  end

  // Select the bank and shift the columns into place, one bit of every sample per slice. Each
  // slice takes its own copy of the bank and offset to keep their fanout low.
  logic [ROW_INPUTS-1:0][SAMPLE_WIDTH-1:0]   shifted_samples;

  for (genvar sample_bit = 0; sample_bit < SAMPLE_WIDTH; sample_bit++) begin : g_slice
    logic                          slice_bank;
    logic [OFFSET_WIDTH-1:0]       slice_offset;
    logic [2*HALF_WIDTH-1:0]       slice;

    bpr_replica #(
      .WIDTH (OFFSET_WIDTH + 1)
    ) u_shift (
      .clk (clk),
      .d   ({s1_bank, column_offset}),
      .q   ({slice_bank, slice_offset})
    );

    always_comb begin
      for (int sample = 0; sample < 2 * HALF_WIDTH; sample++) begin
        slice[sample] = slice_bank ? s2_stack_row[1][sample*SAMPLE_WIDTH + sample_bit] : s2_stack_row[0][sample*SAMPLE_WIDTH + sample_bit];
      end
      for (int bit_index = 0; bit_index < OFFSET_WIDTH; bit_index++) begin
        if (slice_offset[bit_index]) begin
          slice = slice >> (1 << bit_index);
        end
      end
    end

    for (genvar sample = 0; sample < ROW_INPUTS; sample++) begin : g_sample
      assign shifted_samples[sample][sample_bit] = slice[sample];
    end
  end

  // Decode the row phase for each group of row filter slots
  logic [3:0]                    px_select;

  assign px_select = 4'b0001 << s2_px;

  // Stage 3: row filter inputs
  logic [ROW_INPUTS-1:0][SAMPLE_WIDTH-1:0]   s3_samples;
  logic [1:0]                                s3_py;

  always_ff @(posedge clk) begin
    s3_samples <= shifted_samples;
    s3_py <= s2_py;
  end

  // Reduce the row filter products to three rows
  logic [S-1:0][KEPT_ROWS-1:0][ROW_SUM_WIDTH-1:0] row_partial;

  for (genvar column = 0; column < S; column++) begin : g_row_filter
    logic [FILTER_TAPS-1:0][15:0]      operand;
    logic [SLOT_GROUPS-1:0][3:0]       phase;
    csa_rows_t                         reduced;

    logic [ROW_PHASE_COPIES-1:0][3:0]  phase_copy;

    for (genvar copy = 0; copy < ROW_PHASE_COPIES; copy++) begin : g_phase
      bpr_replica #(
        .WIDTH (4)
      ) u_phase (
        .clk (clk),
        .d   (px_select),
        .q   (phase_copy[copy])
      );
    end

    for (genvar group = 0; group < SLOT_GROUPS; group++) begin : g_group
      assign phase[group] = phase_copy[group * ROW_PHASE_COPIES / SLOT_GROUPS];
    end

    for (genvar k = 0; k < FILTER_TAPS; k++) begin : g_operand
      assign operand[k] = 16'(s3_samples[column+k]);
    end

    assign reduced = carry_save(filter_rows(operand, 1023, 0, phase), SLOTS + 1, KEPT_ROWS);

    for (genvar row = 0; row < KEPT_ROWS; row++) begin : g_kept
      assign row_partial[column][row] = reduced[row][ROW_SUM_WIDTH-1:0];
    end
  end

  // Stage 4: row filter partial sums
  logic [S-1:0][KEPT_ROWS-1:0][ROW_SUM_WIDTH-1:0] s4_row_partial;
  logic [1:0]                                s4_py;

  always_ff @(posedge clk) begin
    s4_row_partial <= row_partial;
    s4_py <= s3_py;
  end

  // Add and scale t, kept with its sign bit inverted as the column filter wants it
  logic [S-1:0][T_WIDTH-1:0]                 t_biased;

  for (genvar column = 0; column < S; column++) begin : g_row_sum
    csa_rows_t                kept;
    csa_rows_t                reduced;
    logic [ROW_SUM_WIDTH-1:0] row_sum;

    for (genvar row = 0; row < KEPT_ROWS; row++) begin : g_kept
      assign kept[row] = CSA_WIDTH'(s4_row_partial[column][row]);
    end

    assign kept[CSA_ROWS-1:KEPT_ROWS] = '0;
    assign reduced = carry_save(kept, KEPT_ROWS, 2);
    assign row_sum = reduced[0][ROW_SUM_WIDTH-1:0] + reduced[1][ROW_SUM_WIDTH-1:0];
    assign t_biased[column] = {~row_sum[ROW_SUM_WIDTH-1], row_sum[ROW_SUM_WIDTH-2:2]};
  end

  // Decode the column phase, the delay line group and its enables
  logic [3:0]                                py_select;
  logic [BEATS_PER_ROW-1:0]                  line_select;
  logic [BEATS_PER_ROW-1:0]                  line_enable;

  assign py_select = 4'b0001 << s4_py;

  always_comb begin
    for (int group = 0; group < BEATS_PER_ROW; group++) begin
      line_select[group] = BEATS_PER_ROW == 1 || 32'(beat_pipe[3]) == group;
      line_enable[group] = valid_pipe[3] && line_select[group];
    end
  end

  // Stage 5: filtered row
  logic [S-1:0][T_WIDTH-1:0]                 s5_t_biased;
  logic [BEATS_PER_ROW-1:0]                  s5_line_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_line_enable <= '0;
    end else begin
      s5_line_enable <= line_enable;
    end
  end

  always_ff @(posedge clk) begin
    s5_t_biased <= t_biased;
  end

  // Delay line of the seven rows before, one group of columns per beat
  logic [BEATS_PER_ROW-1:0][DELAY_ROWS-1:0][S-1:0][T_WIDTH-1:0] delay_line;

  for (genvar group = 0; group < BEATS_PER_ROW; group++) begin : g_delay
    logic                                      line_clk;
    logic [DELAY_ROWS-1:0][S-1:0][T_WIDTH-1:0] line;

    bpr_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (s5_line_enable[group]),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= {line[DELAY_ROWS-2:0], s5_t_biased};
    end

    assign delay_line[group] = line;
  end

  // Reduce the column filter products to three rows. Each group of slots takes its own copy of
  // the phase and of the delay line group.
  logic [S-1:0][KEPT_ROWS-1:0][COLUMN_SUM_WIDTH-1:0] column_partial;

  for (genvar column = 0; column < S; column++) begin : g_column_filter
    logic [FILTER_TAPS-1:0][15:0]                 operand;
    logic [SLOT_GROUPS-1:0][3:0]                  phase;
    logic [SLOT_GROUPS-1:0][BEATS_PER_ROW-1:0]    group_select;
    csa_rows_t                                    reduced;

    for (genvar group = 0; group < SLOT_GROUPS; group++) begin : g_phase
      if (BEATS_PER_ROW == 1) begin : g_single
        bpr_replica #(
          .WIDTH (4)
        ) u_phase (
          .clk (clk),
          .d   (py_select),
          .q   (phase[group])
        );

        assign group_select[group] = '1;
      end else begin : g_beats
        bpr_replica #(
          .WIDTH (4 + BEATS_PER_ROW)
        ) u_phase (
          .clk (clk),
          .d   ({line_select, py_select}),
          .q   ({group_select[group], phase[group]})
        );
      end
    end

    for (genvar k = 0; k < DELAY_ROWS; k++) begin : g_operand
      localparam int GROUP = k * SLOT_GROUPS / FILTER_TAPS;

      always_comb begin
        logic [DELAY_ROWS-1:0][S-1:0][T_WIDTH-1:0] group_rows;
        operand[k] = '0;
        for (int line_group = 0; line_group < BEATS_PER_ROW; line_group++) begin
          group_rows = delay_line[line_group];
          operand[k] |= {16{group_select[GROUP][line_group]}} & group_rows[DELAY_ROWS-1-k][column];
        end
      end
    end

    assign operand[DELAY_ROWS] = s5_t_biased[column];
    assign reduced = carry_save(filter_rows(operand, 65535, 32768, phase), SLOTS + 1, KEPT_ROWS);

    for (genvar row = 0; row < KEPT_ROWS; row++) begin : g_kept
      assign column_partial[column][row] = reduced[row][COLUMN_SUM_WIDTH-1:0];
    end
  end

  // Stage 6: column filter partial sums
  logic [S-1:0][KEPT_ROWS-1:0][COLUMN_SUM_WIDTH-1:0] s6_column_partial;

  always_ff @(posedge clk) begin
    s6_column_partial <= column_partial;
  end

  // Add and scale p
  logic [S-1:0][PRED_WIDTH-1:0]              prediction;

  for (genvar column = 0; column < S; column++) begin : g_column_sum
    csa_rows_t                   kept;
    csa_rows_t                   reduced;
    logic [COLUMN_SUM_WIDTH-1:0] column_sum;

    for (genvar row = 0; row < KEPT_ROWS; row++) begin : g_kept
      assign kept[row] = CSA_WIDTH'(s6_column_partial[column][row]);
    end

    assign kept[CSA_ROWS-1:KEPT_ROWS] = '0;
    assign reduced = carry_save(kept, KEPT_ROWS, 2);
    assign column_sum = reduced[0][COLUMN_SUM_WIDTH-1:0] + reduced[1][COLUMN_SUM_WIDTH-1:0];
    assign prediction[column] = column_sum[COLUMN_SUM_WIDTH-1:COLUMN_SHIFT];
  end

  // Stage 7: prediction row
  always_ff @(posedge clk) begin
    pred_samples <= prediction;
  end

endmodule
