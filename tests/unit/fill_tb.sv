// Fill unit testbench

`timescale 1ps/1ps

module fill_tb;

  localparam int PERIOD_PS = 842;
  localparam int BLOCKS = 20;
  localparam int MAX_BEATS = 216;
  localparam int WATCHDOG_CYCLES = 60000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic xfer_edge = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #(PERIOD_PS / 2) clk = ~clk;

  // Device under test
  logic         fill_tvalid = 1'b0;
  logic         fill_tready;
  logic [255:0] fill_tdata = '0;
  logic         fill_tlast = 1'b0;
  logic [1:0]   fill_tuser = '0;
  logic [1:0]   bank_full;
  logic         job_take = 1'b0;
  logic         job_bank = 1'b0;
  logic         job_release = 1'b0;
  logic         release_bank = 1'b0;
  logic [7:0]   win_wr_req;
  logic [5:0]   win_wr_addr;
  logic [239:0] win_wr_data;
  logic         orig_wr_req;
  logic [5:0]   orig_wr_addr;
  logic [159:0] orig_wr_data;
  logic         orig_rd_req = 1'b0;
  logic [5:0]   orig_rd_addr = '0;
  logic [255:0] orig_rd_data;
  logic [7:0]   win_rd_req = '0;
  logic [5:0]   win_rd_addr = '0;
  logic [255:0] win_rd_data [8];

  bpr_fill u_fill (
    .clk          (clk),
    .rst          (rst),
    .xfer_edge    (xfer_edge),
    .fill_tvalid  (fill_tvalid),
    .fill_tready  (fill_tready),
    .fill_tdata   (fill_tdata),
    .fill_tlast   (fill_tlast),
    .fill_tuser   (fill_tuser),
    .bank_full    (bank_full),
    .job_take     (job_take),
    .job_bank     (job_bank),
    .job_release  (job_release),
    .release_bank (release_bank),
    .win_wr_req   (win_wr_req),
    .win_wr_addr  (win_wr_addr),
    .win_wr_data  (win_wr_data),
    .orig_wr_req  (orig_wr_req),
    .orig_wr_addr (orig_wr_addr),
    .orig_wr_data (orig_wr_data),
    .orig_rd_req  (orig_rd_req)
  );

  // Window SRAMs and the original SRAM
  for (genvar w = 0; w < 8; w++) begin : g_win
    bpr_sram u_win (
      .clk     (clk),
      .wr_req  (win_wr_req[w]),
      .wr_addr (win_wr_addr),
      .wr_data ({16'd0, win_wr_data}),
      .rd_req  (win_rd_req[w]),
      .rd_addr (win_rd_addr),
      .rd_data (win_rd_data[w])
    );
  end

  bpr_sram u_orig (
    .clk     (clk),
    .wr_req  (orig_wr_req),
    .wr_addr (orig_wr_addr),
    .wr_data ({96'd0, orig_wr_data}),
    .rd_req  (orig_rd_req),
    .rd_addr (orig_rd_addr),
    .rd_data (orig_rd_data)
  );

  // Expected contents per bank
  logic [239:0] expected_window [2][4][48];
  logic [159:0] expected_orig [2][16];

  // Block being sent
  logic [1:0]   beat_kind [MAX_BEATS];
  logic [255:0] beat_data [MAX_BEATS];
  int           beat_count = 0;
  int           beat_index = 0;
  int           blocks_sent = 0;
  int           kind_row [3];
  logic         fill_bank = 1'b0;
  logic         block_pending = 1'b0;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  // Build a block in one of three beat orders
  task automatic make_block();
    int order;
    int position;
    logic [1:0] kind;
    order = $urandom_range(0, 2);
    beat_count = 0;
    if (order == 1) begin
      for (int i = 0; i < 16; i++) begin
        beat_kind[beat_count++] = 2'd2;
      end
      for (int i = 0; i < 192; i++) begin
        beat_kind[beat_count++] = 2'(i % 2);
      end
    end else begin
      for (int i = 0; i < 96; i++) begin
        beat_kind[beat_count++] = 2'd0;
      end
      for (int i = 0; i < 96; i++) begin
        beat_kind[beat_count++] = 2'd1;
      end
      for (int i = 0; i < 16; i++) begin
        beat_kind[beat_count++] = 2'd2;
      end
    end
    if (order == 0) begin
      for (int i = beat_count - 1; i > 0; i--) begin
        position = $urandom_range(0, i);
        kind = beat_kind[i];
        beat_kind[i] = beat_kind[position];
        beat_kind[position] = kind;
      end
    end
    for (int i = 0; i < $urandom_range(0, 3); i++) begin
      position = $urandom_range(0, beat_count - 1);
      for (int j = beat_count; j > position; j--) begin
        beat_kind[j] = beat_kind[j - 1];
      end
      beat_kind[position] = 2'd3;
      beat_count++;
    end
    for (int i = 0; i < beat_count; i++) begin
      beat_data[i] = random_word();
    end
    beat_index = 0;
    kind_row = '{0, 0, 0};
    block_pending = 1'b1;
  endtask

  // Bank model: 0 empty or filling, 1 full, 2 in use
  int   bank_state [2] = '{0, 0};
  logic job_pointer = 1'b0;
  int   quiet = 0;
  logic expect_open = 1'b0;
  logic expect_ready = 1'b0;
  logic check_ready = 1'b0;
  logic previous_edge_was_transfer = 1'b0;
  logic previous_ready = 1'b0;
  logic previous_rst = 1'b1;
  int   beats_taken = 0;
  int   ready_low_edges = 0;
  int   orig_waits = 0;

  // Driver, bank model and port checks, all at the transfer edges
  always @(posedge clk) begin
    logic [1:0] kind;
    int         row;
    logic       next_valid;

    cycle <= cycle + 1;
    xfer_edge <= ~xfer_edge;

    // Check that ready moves only at transfer edges and drops in reset
    if (!previous_edge_was_transfer && !previous_rst && fill_tready !== previous_ready) begin
      errors++;
      $display("fill: ready changed at a plain edge, cycle %0d", cycle);
    end
    if (previous_rst && fill_tready !== 1'b0) begin
      errors++;
      $display("fill: ready high in reset, cycle %0d", cycle);
    end
    if (check_ready && !rst) begin
      if (!expect_open && fill_tready) begin
        errors++;
        $display("fill: ready high for a closed bank, cycle %0d", cycle);
      end
      if (expect_open && !fill_tready) begin
        orig_waits++;
      end
      if (expect_ready && !fill_tready) begin
        errors++;
        $display("fill: ready low with an open bank and an idle original SRAM, cycle %0d", cycle);
      end
    end
    check_ready <= 1'b0;
    previous_edge_was_transfer <= xfer_edge;
    previous_ready <= fill_tready;
    previous_rst <= rst;

    if (rst) begin
      fill_bank <= 1'b0;
      bank_state = '{0, 0};
    end else begin
      if (job_take) begin
        bank_state[job_bank] = 2;
      end
      if (job_release) begin
        bank_state[release_bank] = 0;
      end
    end

    if (xfer_edge) begin
      // Record an accepted beat
      if (fill_tvalid && fill_tready && !rst) begin
        kind = fill_tuser;
        if (kind != 2'd3) begin
          row = kind_row[kind];
          kind_row[kind] = row + 1;
          if (kind == 2'd2) begin
            expected_orig[fill_bank][row] = fill_tdata[159:0];
          end else begin
            expected_window[fill_bank][2 * kind + row % 2][row / 2] = fill_tdata[239:0];
          end
        end
        beats_taken++;
        beat_index++;
        if (fill_tlast) begin
          bank_state[fill_bank] = 1;
          fill_bank <= ~fill_bank;
          block_pending = 1'b0;
          blocks_sent++;
          if (blocks_sent % 2 == 0) begin
            $display("fill: %0d blocks taken at cycle %0d", blocks_sent, cycle);
          end
        end
      end
      if (!fill_tready && !rst) begin
        ready_low_edges++;
      end

      // Drive the next beat or a gap
      if (!block_pending && blocks_sent < BLOCKS) begin
        make_block();
      end
      if (fill_tvalid && !(fill_tready && !rst)) begin
        next_valid = 1'b1;
      end else begin
        next_valid = block_pending && $urandom_range(0, 5) != 0;
      end
      fill_tvalid <= next_valid;
      fill_tdata <= beat_data[beat_index];
      fill_tuser <= beat_kind[beat_index];
      fill_tlast <= (beat_index == beat_count - 1);

      // Expect ready from the bank model after this edge
      expect_open <= bank_state[fill_tvalid && fill_tready && fill_tlast && !rst ? ~fill_bank : fill_bank] == 0;
      expect_ready <= bank_state[fill_tvalid && fill_tready && fill_tlast && !rst ? ~fill_bank : fill_bank] == 0 &&
                      quiet >= 4;
      check_ready <= !rst;
    end

    quiet <= orig_rd_req ? 0 : quiet + 1;
  end

  // Write requests must stay clear of banks in use
  always @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      if (win_wr_req[w] && bank_state[w / 4] == 2) begin
        errors++;
        $display("fill: window write into bank %0d in use, cycle %0d", w / 4, cycle);
      end
    end
    if (orig_wr_req && bank_state[orig_wr_addr[5]] == 2) begin
      errors++;
      $display("fill: original write into buffer %0d in use, cycle %0d", orig_wr_addr[5], cycle);
    end
  end

  // Sequencer model: take a full bank, read it back, release it
  int   read_phase = 0;
  int   read_row = 0;
  int   orig_rounds = 0;
  logic reading_bank = 1'b0;
  logic [7:0] check_win [2];
  logic [5:0] check_row [2];
  logic       check_orig [2];
  logic [3:0] check_orig_row [2];
  int   blocks_checked = 0;
  int   blocks_lost = 0;
  int   wait_cycles = 0;

  always @(posedge clk) begin
    job_take <= 1'b0;
    job_release <= 1'b0;
    win_rd_req <= '0;
    orig_rd_req <= 1'b0;

    // Compare read data two edges after each request
    for (int w = 0; w < 8; w++) begin
      if (check_win[1][w] && win_rd_data[w][239:0] !== expected_window[reading_bank][w % 4][check_row[1]]) begin
        errors++;
        $display("fill: window SRAM %0d row %0d mismatch, cycle %0d", w, check_row[1], cycle);
      end
    end
    if (check_orig[1] && orig_rd_data[159:0] !== expected_orig[reading_bank][check_orig_row[1]]) begin
      errors++;
      $display("fill: original row %0d of bank %0d mismatch, cycle %0d", check_orig_row[1], reading_bank, cycle);
    end
    check_win[1] <= check_win[0];
    check_row[1] <= check_row[0];
    check_orig[1] <= check_orig[0];
    check_orig_row[1] <= check_orig_row[0];
    check_win[0] <= '0;
    check_orig[0] <= 1'b0;

    if (rst) begin
      read_phase <= 0;
      job_pointer <= 1'b0;
      check_win[0] <= '0;
      check_win[1] <= '0;
      check_orig[0] <= 1'b0;
      check_orig[1] <= 1'b0;
    end else begin
      case (read_phase)
        0: begin
          if (bank_state[job_pointer] == 1) begin
            if (wait_cycles == 0) begin
              // Hold some blocks long enough that the fill must wait for a bank
              wait_cycles <= ($urandom_range(0, 9) < 3) ? $urandom_range(300, 1200) : $urandom_range(2, 40);
            end else if (wait_cycles == 1) begin
              job_take <= 1'b1;
              job_bank <= job_pointer;
              reading_bank <= job_pointer;
              read_row <= 0;
              orig_rounds <= $urandom_range(1, 8);
              read_phase <= 1;
              wait_cycles <= 0;
            end else begin
              wait_cycles <= wait_cycles - 1;
            end
          end
        end
        1: begin
          // Window rows of the four SRAMs of the bank
          win_rd_req <= 8'hf << (4 * reading_bank);
          win_rd_addr <= 6'(read_row);
          check_win[0] <= 8'hf << (4 * reading_bank);
          check_row[0] <= 6'(read_row);
          if (read_row == 47) begin
            read_row <= 0;
            read_phase <= 2;
          end else begin
            read_row <= read_row + 1;
          end
        end
        2: begin
          // Original rows in bursts, as target formation reads them
          orig_rd_req <= 1'b1;
          orig_rd_addr <= {reading_bank, 1'b0, 4'(read_row)};
          check_orig[0] <= 1'b1;
          check_orig_row[0] <= 4'(read_row);
          if (read_row == 15) begin
            read_row <= 0;
            if (orig_rounds == 1) begin
              read_phase <= 3;
            end else begin
              orig_rounds <= orig_rounds - 1;
            end
          end else begin
            read_row <= read_row + 1;
          end
        end
        default: begin
          if (!check_win[1] && !check_orig[1] && !check_orig[0]) begin
            job_release <= 1'b1;
            release_bank <= reading_bank;
            job_pointer <= ~reading_bank;
            blocks_checked++;
            read_phase <= 0;
          end
        end
      endcase
    end
  end

  // Resets in mid-block
  initial begin
    $display("fill: reset");
    repeat (6) @(posedge clk);
    #1;
    rst = 1'b0;
    for (int round = 0; round < 3; round++) begin
      repeat ($urandom_range(1000, 3000)) @(posedge clk);
      #1;
      $display("fill: reset in mid-block at cycle %0d, beat %0d", cycle, beat_index);
      // Count the banks that the reset empties before they are read back
      blocks_lost = blocks_lost + (bank_state[0] == 1) + (bank_state[1] == 1) + (read_phase != 0);
      rst = 1'b1;
      repeat ($urandom_range(4, 9)) @(posedge clk);
      #1;
      block_pending = 1'b0;
      rst = 1'b0;
    end
  end

  // Finish when every block has been read back
  initial begin
    wait (blocks_sent >= BLOCKS && read_phase == 0 && bank_state[0] == 0 && bank_state[1] == 0);
    repeat (20) @(posedge clk);
    $display("fill: %0d beats taken, %0d blocks read back, %0d blocks lost to resets, ready low at %0d transfer edges",
             beats_taken, blocks_checked, blocks_lost, ready_low_edges);
    if (blocks_checked + blocks_lost != blocks_sent) begin
      errors++;
      $display("fill: %0d blocks sent but %0d read back", blocks_sent, blocks_checked);
    end
    $display("fill: ready low for the original SRAM at %0d transfer edges", orig_waits);
    if (ready_low_edges < 100 || orig_waits == 0) begin
      errors++;
      $display("fill: the port never had to wait");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("fill: watchdog expired with %0d blocks read back", blocks_checked);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
