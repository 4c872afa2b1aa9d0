// Fill port and window banks

module bpr_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         xfer_edge,
  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [255:0] fill_tdata,
  input  logic         fill_tlast,
  input  logic [1:0]   fill_tuser,
  output logic [1:0]   bank_full,
  input  logic         job_take,
  input  logic         job_bank,
  input  logic         job_release,
  input  logic         release_bank,
  output logic [7:0]   win_wr_req,
  output logic [5:0]   win_wr_addr,
  output logic [239:0] win_wr_data,
  output logic         orig_wr_req,
  output logic [5:0]   orig_wr_addr,
  output logic [159:0] orig_wr_data,
  input  logic         orig_rd_req
);

  localparam logic [1:0] KIND_LIST0 = 2'd0;
  localparam logic [1:0] KIND_LIST1 = 2'd1;
  localparam logic [1:0] KIND_ORIG = 2'd2;

  // Port registers
  logic         beat_valid;
  logic [239:0] beat_data;
  logic         beat_last;
  logic [1:0]   beat_kind;

  always_ff @(posedge clk) begin
    beat_valid <= fill_tvalid;
    beat_data <= fill_tdata[239:0];
    beat_last <= fill_tlast;
    beat_kind <= fill_tuser;
  end

  // Beat taken at this transfer edge
  logic take;
  logic take_list0;
  logic take_list1;
  logic take_orig;
  logic block_end;

  assign take = xfer_edge & beat_valid & fill_tready;
  assign take_list0 = take & (beat_kind == KIND_LIST0);
  assign take_list1 = take & (beat_kind == KIND_LIST1);
  assign take_orig = take & (beat_kind == KIND_ORIG);
  assign block_end = take & beat_last;

  // Row counters per beat kind
  logic [6:0] list0_count;
  logic [6:0] list1_count;
  logic [3:0] orig_count;

  always_ff @(posedge clk) begin
    if (rst || block_end) begin
      list0_count <= '0;
      list1_count <= '0;
      orig_count <= '0;
    end else begin
      if (take_list0) begin
        list0_count <= list0_count + 7'd1;
      end
      if (take_list1) begin
        list1_count <= list1_count + 7'd1;
      end
      if (take_orig) begin
        orig_count <= orig_count + 4'd1;
      end
    end
  end

  // Bank pointer
  logic bank;
  logic bank_next;

  assign bank_next = bank ^ block_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank <= 1'b0;
    end else begin
      bank <= bank_next;
    end
  end

  // Bank states
  // Empty and filling share one code, because only full and in use close the port.
  logic [1:0] in_use;
  logic [1:0] full_next;
  logic [1:0] in_use_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      full_next[b] = bank_full[b];
      in_use_next[b] = in_use[b];
      if (take && bank == 1'(b)) begin
        full_next[b] = beat_last;
      end
      if (job_take && job_bank == 1'(b)) begin
        full_next[b] = 1'b0;
        in_use_next[b] = 1'b1;
      end
      if (job_release && release_bank == 1'(b)) begin
        in_use_next[b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_full <= '0;
      in_use <= '0;
    end else begin
      bank_full <= full_next;
      in_use <= in_use_next;
    end
  end

  // Window write register
  always_ff @(posedge clk) begin
    if (rst) begin
      win_wr_req <= '0;
    end else begin
      win_wr_req <= '0;
      if (take_list0) begin
        win_wr_req[{bank, 1'b0, list0_count[0]}] <= 1'b1;
      end
      if (take_list1) begin
        win_wr_req[{bank, 1'b1, list1_count[0]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    win_wr_addr <= beat_kind[0] ? list1_count[6:1] : list0_count[6:1];
    win_wr_data <= beat_data;
  end

  // Original row, west of bank b
  logic         orig_near_valid;
  logic [5:0]   orig_near_addr;
  logic [159:0] orig_near_data;

  // Original row, east of bank b, waiting for the SRAM
  logic         orig_far_valid;
  logic         orig_far_sent;
  logic         orig_advance;
  logic         orig_near_valid_next;
  logic         orig_far_valid_next;

  // Yield to formation reads in the same cycle
  assign orig_far_sent = orig_far_valid & ~orig_rd_req;
  assign orig_wr_req = orig_far_sent;
  assign orig_advance = orig_near_valid & (~orig_far_valid | orig_far_sent);
  assign orig_near_valid_next = take_orig | (orig_near_valid & ~orig_advance);
  assign orig_far_valid_next = orig_advance | (orig_far_valid & ~orig_far_sent);

  always_ff @(posedge clk) begin
    if (rst) begin
      orig_near_valid <= 1'b0;
      orig_far_valid <= 1'b0;
    end else begin
      orig_near_valid <= orig_near_valid_next;
      orig_far_valid <= orig_far_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_orig) begin
      orig_near_addr <= {bank, 1'b0, orig_count};
      orig_near_data <= beat_data[159:0];
    end
    if (orig_advance) begin
      orig_wr_addr <= orig_near_addr;
      orig_wr_data <= orig_near_data;
    end
  end

  // Ready for the next transfer edge
  logic bank_open;
  logic orig_room;

  assign bank_open = bank_next ? ~(full_next[1] | in_use_next[1]) : ~(full_next[0] | in_use_next[0]);
  assign orig_room = ~(orig_near_valid_next & orig_far_valid_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_tready <= 1'b0;
    end else if (xfer_edge) begin
      fill_tready <= bank_open & orig_room;
    end
  end

endmodule
