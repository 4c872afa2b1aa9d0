// Scan shift testbench

`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 64;
  localparam int HALF_PERIOD = 5;

  // shift clock on both domains
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clock = !clock;

  rusizi_bpr dut (
    .core_clk       (clock),
    .ring_clk       (clock),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pixel_phase    (1'b0),
    .fill_tvalid    (1'b0),
    .fill_tdata     (256'd0),
    .fill_tuser     (2'd0),
    .fill_tlast     (1'b0),
    .fill_tready    (),
    .job_valid      (1'b0),
    .job_data       (96'd0),
    .job_ready      (),
    .result_valid   (),
    .result_ready   (1'b0),
    .result_data    (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_in_ready  (),
    .ring_out_valid (),
    .ring_out_ready (1'b0),
    .ring_out_data  ()
  );

  int length [CHAINS];
  int parity [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int longest = 0;
  int pattern = 0;
  int cycles = 0;
  logic [CHAINS-1:0] failed = '0;

  // Read the chain lengths and parities of the database
  task automatic read_chains();
    string path;
    int file;
    int index;
    int flops;
    int inversion;
    int loaded = 0;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_tb: FAIL, no +chains= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_tb: FAIL, cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", index, flops, inversion) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1) begin
        $fatal(1, "scan_tb: FAIL, bad line for chain %0d with %0d flops", index, flops);
      end
      length[index] = flops;
      parity[index] = inversion;
      loaded++;
      if (flops > longest) longest = flops;
    end
    $fclose(file);
    if (loaded != CHAINS) begin
      $fatal(1, "scan_tb: FAIL, %0d chains in %s, %0d expected", loaded, path, CHAINS);
    end
  endtask

  // Fill the pattern from a xorshift generator
  task automatic make_pattern();
    logic [31:0] state = 32'h1f2e_3d4c;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      sent[cycle] = state[CHAINS-1:0];
    end
  endtask

  // Find the delay and inversion at which a chain gives the pattern back
  task automatic find_delay(input int chain);
    for (int delay = 1; delay <= longest + MARGIN; delay++) begin
      for (int inversion = 0; inversion < 2; inversion++) begin
        int matched = 1;
        for (int bit_index = 0; bit_index < pattern && matched; bit_index++) begin
          if (seen[delay - 1 + bit_index][chain] !== (sent[bit_index][chain] ^ inversion[0])) matched = 0;
        end
        if (matched) begin
          $display("scan_tb: chain %0d gives the pattern back after %0d shifts, parity %0d", chain, delay, inversion);
          return;
        end
      end
    end
    $display("scan_tb: chain %0d does not give the pattern back after any count of shifts up to %0d", chain, longest + MARGIN);
  endtask

  // Compare one chain once its last pattern bit is out
  task automatic check_chain(input int chain);
    int mismatches = 0;
    int unknown = 0;
    int first_bad = -1;

    for (int bit_index = 0; bit_index < pattern; bit_index++) begin
      logic expected = sent[bit_index][chain] ^ parity[chain][0];
      logic actual = seen[length[chain] - 1 + bit_index][chain];

      if ($isunknown(actual)) unknown++;
      else if (actual !== expected) mismatches++;
      if (actual !== expected && first_bad < 0) first_bad = bit_index;
    end
    if (mismatches == 0 && unknown == 0) begin
      $display("scan_tb: chain %0d, %0d flops, parity %0d: %0d bits back after %0d shifts, PASS",
               chain, length[chain], parity[chain], pattern, length[chain]);
    end else begin
      $display("scan_tb: chain %0d, %0d flops, parity %0d: of %0d bits %0d wrong and %0d unknown, first at bit %0d, FAIL",
               chain, length[chain], parity[chain], pattern, mismatches, unknown, first_bad);
      failed[chain] = 1'b1;
    end
  endtask

  // Shift the pattern through every chain at once
  initial begin
    read_chains();
    pattern = longest + MARGIN;
    cycles = pattern + longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_tb: FAIL, %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end
    make_pattern();
    $display("scan_tb: shifting %0d bits into %0d chains over %0d cycles", pattern, CHAINS, cycles);

    @(negedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = sent[cycle];
      @(negedge clock);
      seen[cycle] = scan_out;
      if (cycle % 1000 == 999) $display("scan_tb: %0d of %0d cycles", cycle + 1, cycles);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == length[chain] + pattern - 2) check_chain(chain);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failed[chain]) find_delay(chain);
    end
    if (failed != 0) $fatal(1, "scan_tb: FAIL, %0d of %0d chains", $countones(failed), CHAINS);
    $display("scan_tb: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
