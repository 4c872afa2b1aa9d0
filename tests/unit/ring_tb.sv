// Ring slave unit testbench

`timescale 1ps/1ps

module ring_tb;

  localparam int CORE_PERIOD_PS = 842;
  localparam longint WATCHDOG_PS = 3_000_000_000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  int   ring_half_ps = 5000;
  logic core_rst = 1'b1;
  logic ring_rst = 1'b1;
  int   errors = 0;

  always #(CORE_PERIOD_PS / 2) core_clk = ~core_clk;

  initial begin
    #1234;
    forever #(ring_half_ps) ring_clk = ~ring_clk;
  end

  // Device under test
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b0;
  logic [31:0] ring_out_data;
  logic        settings_valid;
  logic [15:0] lambda;
  logic [1:0]  pass_cap_minus_one;
  logic [15:0] result_count = '0;

  // The ring reset as the core domain sees it, through a synchronizer as in the top level
  logic ring_rst_core;

  bpr_sync u_ring_rst_core_sync (
    .clk (core_clk),
    .d   (ring_rst),
    .q   (ring_rst_core)
  );

  bpr_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .ring_rst_core      (ring_rst_core),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .settings_valid     (settings_valid),
    .lambda             (lambda),
    .pass_cap_minus_one (pass_cap_minus_one),
    .result_count       (result_count)
  );

  // Register model, updated in the order that words are taken
  logic [15:0] model_lambda = 16'h0040;
  logic [1:0]  model_pass_cap = 2'd3;
  bit          settings_seen [bit [17:0]];
  bit          counts_seen [bit [15:0]];

  logic [31:0] send_queue [$];
  logic [31:0] expected_queue [$];
  logic [31:0] expected_mask [$];
  logic [31:0] responses [$];
  int          words_taken = 0;
  int          words_out = 0;
  logic        out_ready_random = 1'b1;

  task automatic model_word(input logic [31:0] word);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [15:0] read_value;
    mask = '1;
    if (word[31]) begin
      expected = word;
    end else if (word[29:24] != 6'd0) begin
      expected = {word[31:30], word[29:24] - 6'd1, word[23:0]};
    end else if (word[30]) begin
      if (word[23:16] == 8'h00) begin
        model_lambda = word[15:0];
      end
      if (word[23:16] == 8'h01) begin
        model_pass_cap = word[1:0];
      end
      settings_seen[{model_lambda, model_pass_cap}] = 1'b1;
      expected = {1'b1, word[30:0]};
    end else begin
      case (word[23:16])
        8'h00: read_value = model_lambda;
        8'h01: read_value = {14'd0, model_pass_cap};
        8'h02: begin
          read_value = '0;
          mask[15:0] = '0;
        end
        8'h03: begin
          read_value = '0;
          mask[0] = 1'b0;
        end
        default: read_value = '0;
      endcase
      expected = {1'b1, word[30:16], read_value};
    end
    expected_queue.push_back(expected);
    expected_mask.push_back(mask);
  endtask

  // Ring master: send, take back and compare
  logic previous_ring_rst = 1'b1;
  logic previous_out_valid = 1'b0;
  logic previous_out_ready = 1'b0;
  logic [31:0] previous_out_data = '0;

  always @(posedge ring_clk) begin
    logic [31:0] expected;
    logic [31:0] mask;

    // Outputs in reset and outgoing word stability
    if (previous_ring_rst && (ring_in_ready || ring_out_valid)) begin
      errors++;
      $display("ring: port active in ring reset at %0t", $time);
    end
    if (previous_out_valid && !previous_out_ready && !previous_ring_rst &&
        (!ring_out_valid || ring_out_data !== previous_out_data)) begin
      errors++;
      $display("ring: outgoing word changed before it was taken at %0t", $time);
    end
    previous_ring_rst <= ring_rst;
    previous_out_valid <= ring_out_valid;
    previous_out_ready <= ring_out_ready;
    previous_out_data <= ring_out_data;

    // Take a word out
    if (ring_out_valid && ring_out_ready) begin
      words_out++;
      if (expected_queue.size() == 0) begin
        errors++;
        $display("ring: unexpected word %h at %0t", ring_out_data, $time);
      end else begin
        expected = expected_queue.pop_front();
        mask = expected_mask.pop_front();
        if ((ring_out_data & mask) !== (expected & mask)) begin
          errors++;
          $display("ring: word %h, expected %h at %0t", ring_out_data, expected, $time);
        end
      end
      responses.push_back(ring_out_data);
    end

    // Hand a word in
    if (ring_in_valid && ring_in_ready && !ring_rst) begin
      words_taken++;
      model_word(ring_in_data);
      void'(send_queue.pop_front());
    end
    if (ring_rst) begin
      expected_queue.delete();
      expected_mask.delete();
    end
    if (expected_queue.size() > 2) begin
      errors++;
      $display("ring: slave holds %0d words at %0t", expected_queue.size(), $time);
    end

    ring_in_valid <= send_queue.size() != 0;
    ring_in_data <= send_queue.size() != 0 ? send_queue[0] : 32'd0;
    ring_out_ready <= !out_ready_random || $urandom_range(0, 3) != 0;
  end

  // Status must only ever hold counts that the core has had
  logic [15:0] previous_status = '0;

  always @(posedge ring_clk) begin
    if (u_ring.status_register !== previous_status && !counts_seen.exists(u_ring.status_register)) begin
      errors++;
      $display("ring: STATUS took %h, never a count of the core, at %0t", u_ring.status_register, $time);
    end
    previous_status <= u_ring.status_register;
  end

  // Settings at the core must only ever be pairs that the ring has held
  logic [17:0] previous_settings = '0;

  always @(posedge core_clk) begin
    if (settings_valid && {lambda, pass_cap_minus_one} !== previous_settings &&
        !settings_seen.exists({lambda, pass_cap_minus_one})) begin
      errors++;
      $display("ring: core took settings %h/%0d, never held by the ring, at %0t",
               lambda, pass_cap_minus_one, $time);
    end
    previous_settings <= {lambda, pass_cap_minus_one};
  end

  // Snapshots must have settled before the far side samples them
  realtime settings_changed = 0;
  realtime status_changed = 0;

  always @(u_ring.settings_lambda or u_ring.settings_pass_cap) begin
    settings_changed = $realtime;
  end

  always @(u_ring.status_snapshot) begin
    status_changed = $realtime;
  end

  always @(posedge core_clk) begin
    if (u_ring.settings_request_core && !u_ring.settings_ack && $realtime - settings_changed < CORE_PERIOD_PS) begin
      errors++;
      $display("ring: core samples the settings snapshot %0t ps after it moved", $realtime - settings_changed);
    end
  end

  always @(posedge ring_clk) begin
    if (u_ring.status_request_ring && !u_ring.status_ack && $realtime - status_changed < CORE_PERIOD_PS) begin
      errors++;
      $display("ring: ring samples the status snapshot %0t ps after it moved", $realtime - status_changed);
    end
  end

  // Result counter of the core
  logic count_enable = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      result_count <= '0;
    end else if (count_enable && $urandom_range(0, 99) == 0) begin
      result_count <= result_count + 16'd1;
      counts_seen[result_count + 16'd1] = 1'b1;
    end
  end

  // Directed access and settling checks
  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
    #1;
  endtask

  task automatic ring_access(input logic [31:0] word, output logic [31:0] response);
    int count_before;
    count_before = responses.size();
    send_queue.push_back(word);
    while (responses.size() == count_before) begin
      ring_cycles(1);
    end
    response = responses[count_before];
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [15:0] value);
    send_queue.push_back({2'b01, 6'd0, addr, value});
  endtask

  task automatic drain();
    while (send_queue.size() != 0 || expected_queue.size() != 0 || ring_in_valid) begin
      ring_cycles(1);
    end
  endtask

  // Wait for SYNC to read low, then compare both sides
  task automatic check_settled(input string label);
    logic [31:0] response;
    int polls;
    drain();
    polls = 0;
    do begin
      ring_access({2'b00, 6'd0, 8'h03, 16'd0}, response);
      polls++;
    end while (response[0] && polls < 40);
    if (response[0]) begin
      errors++;
      $display("ring: %s: SYNC never reads low", label);
    end
    if (!settings_valid || lambda !== model_lambda || pass_cap_minus_one !== model_pass_cap) begin
      errors++;
      $display("ring: %s: core holds %b %h/%0d, ring shows %h/%0d", label, settings_valid,
               lambda, pass_cap_minus_one, model_lambda, model_pass_cap);
    end
    ring_cycles(12);
    ring_access({2'b00, 6'd0, 8'h02, 16'd0}, response);
    if (response[15:0] !== result_count) begin
      errors++;
      $display("ring: %s: STATUS %h, core count %h", label, response[15:0], result_count);
    end
  endtask

  task automatic reset_core();
    @(posedge core_clk);
    #1;
    core_rst = 1'b1;
    repeat (4) @(posedge core_clk);
    #1;
    core_rst = 1'b0;
    if (settings_valid) begin
      errors++;
      $display("ring: settings valid after a core reset");
    end
  endtask

  task automatic reset_ring();
    @(posedge ring_clk);
    #1;
    ring_rst = 1'b1;
    model_lambda = 16'h0040;
    model_pass_cap = 2'd3;
    repeat (4) @(posedge ring_clk);
    #1;
    ring_rst = 1'b0;
  endtask

  // Run the reset sweep at one ring clock period
  task automatic reset_sweep(input int ring_period_ps);
    logic [31:0] response;
    ring_half_ps = ring_period_ps / 2;
    $display("ring: reset sweep with a %0d ps ring clock", ring_period_ps);
    for (int scenario = 0; scenario < 6; scenario++) begin
      for (int offset = 0; offset < 16 * ring_period_ps / CORE_PERIOD_PS; offset += 1 + scenario % 3) begin
        // Start a transfer in both directions
        write_register(8'h00, 16'($urandom));
        write_register(8'h01, 16'($urandom));
        @(posedge core_clk);
        #1;
        result_count = result_count + 16'd1;
        counts_seen[result_count] = 1'b1;

        // Reset in one of its core cycles
        repeat (offset) @(posedge core_clk);
        case (scenario % 3)
          0: reset_core();
          1: reset_ring();
          default: fork
            reset_core();
            reset_ring();
          join
        endcase

        // Access in the first cycle after the reset
        if (scenario >= 3) begin
          write_register(8'h00, 16'($urandom));
        end
        check_settled($sformatf("scenario %0d offset %0d", scenario, offset));
        if (offset % 60 == 0) begin
          $display("ring: scenario %0d offset %0d settled at %0t", scenario, offset, $time);
        end
      end
    end
  endtask

  logic [31:0] response;
  int          start_cycle;
  int          ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  initial begin
    settings_seen[{16'h0040, 2'd3}] = 1'b1;
    counts_seen[16'd0] = 1'b1;
    $display("ring: reset both domains");
    repeat (10) @(posedge ring_clk);
    #1;
    ring_rst = 1'b0;
    core_rst = 1'b0;
    check_settled("after power-up reset");

    // Reset values
    $display("ring: reset values");
    ring_access({2'b00, 6'd0, 8'h00, 16'd0}, response);
    if (response !== {2'b10, 6'd0, 8'h00, 16'h0040}) begin
      errors++;
      $display("ring: LAMBDA reads %h", response);
    end
    ring_access({2'b00, 6'd0, 8'h01, 16'd0}, response);
    if (response !== {2'b10, 6'd0, 8'h01, 16'h0003}) begin
      errors++;
      $display("ring: PASS_CAP reads %h", response);
    end

    // Latencies
    out_ready_random = 1'b0;
    ring_cycles(2);
    start_cycle = ring_cycle;
    ring_access({2'b00, 6'd1, 8'h00, 16'd0}, response);
    $display("ring: word in to word taken out in %0d ring cycles", ring_cycle - start_cycle - 1);
    start_cycle = ring_cycle;
    write_register(8'h00, 16'h1234);
    wait (lambda == 16'h1234);
    $display("ring: write taken to settings at the core in %0d ring cycles", ring_cycle - start_cycle);
    wait (u_ring.settings_pending == 1'b0);
    $display("ring: write taken to SYNC low in %0d ring cycles", ring_cycle - start_cycle);
    check_settled("latency");
    start_cycle = ring_cycle;
    reset_core();
    wait (settings_valid);
    $display("ring: core reset to settings valid in %0d ring cycles", ring_cycle - start_cycle);
    check_settled("after core reset");

    // Writes in back-to-back ring cycles
    $display("ring: writes in back-to-back ring cycles");
    for (int round = 0; round < 20; round++) begin
      for (int i = 0; i < $urandom_range(2, 6); i++) begin
        write_register(8'($urandom_range(0, 1)), 16'($urandom));
      end
      ring_cycles($urandom_range(0, 6));
      if (round % 5 == 4) begin
        check_settled("back-to-back writes");
      end
    end

    // Random traffic with every kind of word
    $display("ring: random traffic");
    out_ready_random = 1'b1;
    count_enable = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      logic [31:0] word;
      word = $urandom;
      word[29:24] = 6'($urandom_range(0, 9) < 6 ? 0 : $urandom_range(1, 63));
      word[23:16] = 8'($urandom_range(0, 9) < 8 ? $urandom_range(0, 3) : $urandom);
      send_queue.push_back(word);
      if ($urandom_range(0, 3) == 0) begin
        ring_cycles($urandom_range(1, 4));
      end
    end
    count_enable = 1'b0;
    check_settled("random traffic");

    // Resets of either domain and both, in every phase of a transfer
    reset_sweep(10000);
    reset_sweep(4 * CORE_PERIOD_PS);

    $display("ring: %0d words in, %0d words out", words_taken, words_out);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_PS);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
