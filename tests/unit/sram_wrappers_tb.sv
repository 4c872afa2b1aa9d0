// Wrapper unit testbench

`timescale 1ps/1ps

module sram_wrappers_tb;

  localparam int PERIOD_PS = 842;
  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  int errors = 0;

  always #(PERIOD_PS / 2) clk = ~clk;

  // SRAM wrapper and model
  logic         wr_req = 1'b0;
  logic [5:0]   wr_addr = '0;
  logic [255:0] wr_data = '0;
  logic         rd_req = 1'b0;
  logic [5:0]   rd_addr = '0;
  logic [255:0] rd_data;

  bpr_sram u_sram (
    .clk     (clk),
    .wr_req  (wr_req),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_req  (rd_req),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // Clock gate
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  int   expected_edges = 0;

  bpr_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // Synchronizer
  logic sync_d = 1'b0;
  logic sync_q;
  logic sync_previous = 1'b0;

  bpr_sync u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  logic [255:0] memory [64];
  logic [255:0] expected_read;
  logic         read_pending = 1'b0;
  int           reads_checked = 0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      memory[i] = '0;
    end

    // Fill every word once
    $display("sram: writing all 64 words");
    for (int i = 0; i < 64; i++) begin
      @(posedge clk);
      #1;
      wr_req = 1'b1;
      wr_addr = 6'(i);
      wr_data = random_word();
      memory[i] = wr_data;
    end
    @(posedge clk);
    #1;
    wr_req = 1'b0;

    // Mix random reads and writes
    $display("sram: %0d cycles of random reads and writes", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      if (read_pending) begin
        if (rd_data !== expected_read) begin
          errors++;
          $display("sram: read mismatch at cycle %0d", cycle);
        end
        reads_checked++;
      end
      read_pending = 1'b0;
      wr_req = 1'b0;
      rd_req = 1'b0;
      case ($urandom_range(0, 2))
        0: begin
          wr_req = 1'b1;
          wr_addr = 6'($urandom);
          wr_data = random_word();
          memory[wr_addr] = wr_data;
        end
        1: begin
          rd_req = 1'b1;
          rd_addr = 6'($urandom);
          expected_read = memory[rd_addr];
          read_pending = 1'b1;
        end
        default: begin
        end
      endcase
    end
    @(posedge clk);
    #1;
    wr_req = 1'b0;
    rd_req = 1'b0;
    $display("sram: %0d reads checked", reads_checked);

    // Meet the two requesters when asked to, which the wrapper must flag
    if ($test$plusargs("collide")) begin
      $display("sram: write and read in one cycle");
      wr_req = 1'b1;
      rd_req = 1'b1;
      @(posedge clk);
      #1;
      wr_req = 1'b0;
      rd_req = 1'b0;
    end

    // Gate the clock with enable and with scan enable
    $display("clock gate: random enable pattern");
    @(negedge clk);
    gated_edges = 0;
    for (int cycle = 0; cycle < 500; cycle++) begin
      enable = 1'($urandom);
      scan_en = ($urandom_range(0, 7) == 0);
      if (enable || scan_en) begin
        expected_edges++;
      end
      @(negedge clk);
    end
    enable = 1'b0;
    scan_en = 1'b0;
    @(negedge clk);
    if (gated_edges != expected_edges) begin
      errors++;
      $display("clock gate: %0d gated edges, expected %0d", gated_edges, expected_edges);
    end else begin
      $display("clock gate: %0d gated edges as expected", gated_edges);
    end

    // Check the synchronizer delay
    $display("sync: random input");
    for (int cycle = 0; cycle < 500; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle > 1 && sync_q !== sync_previous) begin
        errors++;
        $display("sync: output differs from input two edges earlier at cycle %0d", cycle);
      end
      sync_previous = sync_d;
      #($urandom_range(1, PERIOD_PS - 3));
      sync_d = 1'($urandom);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
