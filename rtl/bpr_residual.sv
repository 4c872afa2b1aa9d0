// Rusizi-BPR target and residual

module bpr_residual
  import bpr_pkg::*;
#(
  parameter int TAG_WIDTH = 9
) (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,

  // prediction stream
  input  logic                                          pred_valid,
  input  logic [BEAT_WIDTH-1:0]                         pred_beat,
  input  logic [SAMPLES_PER_CYCLE*PRED_WIDTH-1:0]       pred_samples,
  input  logic [TAG_WIDTH-1:0]                          pred_tag,

  // prediction slots
  output logic [1:0]                                    pred_wr_req,
  output logic [5:0]                                    pred_wr_addr,
  output logic [255:0]                                  pred_wr_data,
  input  logic [255:0]                                  pred_l0_rd_data,
  input  logic [255:0]                                  pred_l1_rd_data,

  // target formation
  input  logic                                          form_rd,
  input  logic                                          form_list,
  input  logic [3:0]                                    form_row,
  input  logic [BLOCK_SIZE*SAMPLE_WIDTH-1:0]            orig_rd_data,
  output logic                                          target_wr_req,
  output logic [5:0]                                    target_wr_addr,
  output logic [255:0]                                  target_wr_data,
  input  logic [255:0]                                  target_rd_data,
  input  logic                                          target_load,
  input  logic                                          target_direct,
  input  logic [BEAT_WIDTH-1:0]                         target_beat,

  // residual stream
  output logic                                          res_valid,
  output logic [BEAT_WIDTH-1:0]                         res_beat,
  output logic [3:0]                                    res_row,
  output logic                                          res_last,
  output logic [SAMPLES_PER_CYCLE*RESIDUAL_WIDTH-1:0]   res_samples
);

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int LANE_WIDTH = STORED_WIDTH;

  // tag fields, as bpr_seq packs them
  localparam int TAG_ROW = 0;
  localparam int TAG_SLOT = 4;
  localparam int TAG_LIST = 6;
  localparam int TAG_RESIDUAL = 7;
  localparam int TAG_REAL = 8;

  typedef logic signed [PRED_WIDTH-1:0] pred_t;
  typedef logic signed [STORED_WIDTH-1:0] stored_t;

  logic [3:0] tag_row;
  logic [1:0] tag_slot;
  logic tag_list;
  logic tag_residual;
  logic tag_real;
  logic last_beat;

  logic form_pick_q;
  logic form_list_q;
  logic [3:0] form_row_q;
  logic pick_clk;
  logic [255:0] fixed_q;
  logic form_calc_q;
  logic [3:0] form_calc_row_q;
  logic target_clk;
  logic [255:0] target_q;
  logic lane_clk;
  logic [S*LANE_WIDTH-1:0] target_lane_q;

  assign tag_row = pred_tag[TAG_ROW +: 4];
  assign tag_slot = pred_tag[TAG_SLOT +: 2];
  assign tag_list = pred_tag[TAG_LIST];
  assign tag_residual = pred_tag[TAG_RESIDUAL];
  assign tag_real = pred_tag[TAG_REAL];
  assign last_beat = pred_beat == BEAT_WIDTH'(BEATS_PER_ROW - 1);

  // Assemble the stored prediction row, one group of columns per beat
  for (genvar beat = 0; beat < BEATS_PER_ROW; beat++) begin : g_pred_beat
    logic row_enable;
    logic row_clk;

    assign row_enable = pred_valid && (BEATS_PER_ROW == 1 || pred_beat == BEAT_WIDTH'(beat));

    bpr_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    for (genvar lane = 0; lane < S; lane++) begin : g_pred_lane
      localparam int COLUMN = beat * S + lane;
      always_ff @(posedge row_clk) begin
        pred_wr_data[COLUMN*LANE_WIDTH +: LANE_WIDTH] <=
          STORED_WIDTH'(pred_t'(pred_samples[lane*PRED_WIDTH +: PRED_WIDTH]) - pred_t'(8192));
      end
    end
  end

  // Write the row to its slot after its last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      pred_wr_req <= 2'b00;
    end else begin
      pred_wr_req[0] <= pred_valid && tag_real && last_beat && !tag_list;
      pred_wr_req[1] <= pred_valid && tag_real && last_beat && tag_list;
    end
  end

  always_ff @(posedge clk) begin
    pred_wr_addr <= {tag_slot, tag_row};
  end

  // Pick the fixed list's prediction row
  // The row is registered before any arithmetic, so the list select only
  // has to reach the 256 multiplexers within a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      form_pick_q <= 1'b0;
      form_calc_q <= 1'b0;
    end else begin
      form_pick_q <= form_rd;
      form_calc_q <= form_pick_q;
    end
  end

  always_ff @(posedge clk) begin
    form_list_q <= form_list;
    form_row_q <= form_row;
    form_calc_row_q <= form_row_q;
  end

  bpr_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (form_pick_q),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    fixed_q <= form_list_q ? pred_l1_rd_data : pred_l0_rd_data;
  end

  // Form the target from the original, which arrives a cycle later
  bpr_clock_gate u_target_gate (
    .clk       (clk),
    .enable    (form_calc_q),
    .scan_en   (scan_en),
    .gated_clk (target_clk)
  );

  for (genvar column = 0; column < BLOCK_SIZE; column++) begin : g_target
    logic signed [17:0] original;
    logic signed [17:0] prediction;
    assign original = 18'(orig_rd_data[column*SAMPLE_WIDTH +: SAMPLE_WIDTH]);
    assign prediction = 18'(stored_t'(fixed_q[column*LANE_WIDTH +: LANE_WIDTH])) + 18'sd8192;
    always_ff @(posedge target_clk) begin
      target_q[column*LANE_WIDTH +: LANE_WIDTH] <= LANE_WIDTH'(((original <<< 5) - prediction + 18'sd1) >>> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target_wr_req <= 1'b0;
    end else begin
      target_wr_req <= form_calc_q;
    end
  end

  always_ff @(posedge clk) begin
    target_wr_addr <= {2'b00, form_calc_row_q};
  end

  assign target_wr_data = target_q;

  // Register the beat's target lanes, from formation for the centre of a pass
  bpr_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (target_load),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  if (BEATS_PER_ROW == 1) begin : g_lane_single
    always_ff @(posedge lane_clk) begin
      target_lane_q <= target_direct ? target_q : target_rd_data;
    end
  end else begin : g_lane_beats
    always_ff @(posedge lane_clk) begin
      if (target_direct) begin
        target_lane_q <= target_q[32'(target_beat)*S*LANE_WIDTH +: S*LANE_WIDTH];
      end else begin
        target_lane_q <= target_rd_data[32'(target_beat)*S*LANE_WIDTH +: S*LANE_WIDTH];
      end
    end
  end

  // Subtract the prediction from the target at sample scale
  for (genvar lane = 0; lane < S; lane++) begin : g_residual
    logic signed [STORED_WIDTH-1:0] target_sample;
    assign target_sample = target_lane_q[lane*LANE_WIDTH +: LANE_WIDTH];
    always_ff @(posedge clk) begin
      res_samples[lane*RESIDUAL_WIDTH +: RESIDUAL_WIDTH] <= RESIDUAL_WIDTH'(((19'(target_sample) <<< 1)
        - 19'(pred_t'(pred_samples[lane*PRED_WIDTH +: PRED_WIDTH])) + 19'sd16) >>> 5);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      res_valid <= pred_valid && tag_real && tag_residual;
      res_last <= pred_valid && tag_real && tag_residual && tag_row == 4'd15 && last_beat;
    end
  end

  always_ff @(posedge clk) begin
    res_beat <= pred_beat;
    res_row <= tag_row;
  end

endmodule
