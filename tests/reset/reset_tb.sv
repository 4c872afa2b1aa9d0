// Control outputs through reset

module reset_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 421;
  localparam int RING_HALF = 5000;
  localparam int RING_OFFSET = 1733;
  localparam int RESET_HOLD = 80200;
  localparam int IDLE_CYCLES = 500;
  localparam int TAIL_CYCLES = 100;
  localparam int RING_WORDS = 5;
  localparam int RING_WAIT = 40;
  localparam int REPORT_LIMIT = 3;
  localparam longint WATCHDOG = 5000000;

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // ports
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic pixel_phase = 1'b0;
  logic fill_tvalid = 1'b0;
  logic fill_tready;
  logic [255:0] fill_tdata = '0;
  logic fill_tlast = 1'b0;
  logic [1:0] fill_tuser = '0;
  logic job_valid = 1'b0;
  logic job_ready;
  logic [95:0] job_data = '0;
  logic result_valid;
  logic result_ready = 1'b1;
  logic [95:0] result_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  rusizi_bpr dut (.*);

  // Alternate the pixel phase on every core edge
  always @(posedge core_clk) begin
    pixel_phase <= !pixel_phase;
  end

  // Follow each domain's reset as the specification times it. The registers take the reset
  // input of two edges earlier, so they hold their reset values from the third edge on.
  logic [2:0] core_seen = 3'bxxx;
  logic [2:0] ring_seen = 3'bxxx;
  int core_cycle = 0;
  int ring_cycle = 0;

  always @(posedge core_clk) begin
    core_seen <= {core_seen[1:0], core_rst_n};
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_seen <= {ring_seen[1:0], ring_rst_n};
    ring_cycle <= ring_cycle + 1;
  end

  // Check one output: known once its domain has taken the reset, and low while held there
  int failures = 0;
  int signal_failures [8];
  string first_failure [8];
  int core_checked = 0;
  int ring_checked = 0;
  int core_held_checked = 0;
  int ring_held_checked = 0;
  int data_checked = 0;

  task automatic check_output(input int index, input string name, input logic [95:0] value, input logic held,
                              input string domain, input int cycle);
    string problem;
    problem = "";
    if ($isunknown(value)) begin
      problem = $sformatf("is %0h, unknown", value);
    end else if (held && value != '0) begin
      problem = $sformatf("is %0h while its domain is in reset", value);
    end
    if (problem != "") begin
      failures++;
      signal_failures[index]++;
      if (signal_failures[index] == 1) begin
        first_failure[index] = $sformatf("%s from %s cycle %0d", name, domain, cycle);
      end
      if (signal_failures[index] <= REPORT_LIMIT) begin
        $display("FAIL %s cycle %0d (%0t ps): %s %s", domain, cycle, $time, name, problem);
      end else if (signal_failures[index] == REPORT_LIMIT + 1) begin
        $display("FAIL %s cycle %0d: further failures of %s are counted, not printed", domain, cycle, name);
      end
    end
  endtask

  // Sample each domain's outputs half a cycle after its edge
  always @(negedge core_clk) begin
    if (core_seen[2] !== 1'bx) begin
      core_checked++;
      if (core_seen[2] === 1'b0) begin
        core_held_checked++;
      end
      check_output(0, "fill_tready", 96'(fill_tready), !core_seen[2], "core", core_cycle);
      check_output(1, "job_ready", 96'(job_ready), !core_seen[2], "core", core_cycle);
      check_output(2, "result_valid", 96'(result_valid), !core_seen[2], "core", core_cycle);
      check_output(3, "scan_out[7:0]", 96'(scan_out[7:0]), 1'b0, "core", core_cycle);
      if (result_valid === 1'b1) begin
        data_checked++;
        check_output(4, "result_data", result_data, 1'b0, "core", core_cycle);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_seen[2] !== 1'bx) begin
      ring_checked++;
      if (ring_seen[2] === 1'b0) begin
        ring_held_checked++;
      end
      check_output(5, "ring_in_ready", 96'(ring_in_ready), !ring_seen[2], "ring", ring_cycle);
      check_output(6, "ring_out_valid", 96'(ring_out_valid), !ring_seen[2], "ring", ring_cycle);
      check_output(3, "scan_out[8]", 96'(scan_out[8]), 1'b0, "ring", ring_cycle);
      if (ring_out_valid === 1'b1) begin
        data_checked++;
        check_output(7, "ring_out_data", 96'(ring_out_data), 1'b0, "ring", ring_cycle);
      end
    end
  end

  // Send one ring word, held until the slave takes it
  task automatic ring_send(input logic [31:0] word);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= word;
    do begin
      @(posedge ring_clk);
    end while (ring_in_ready !== 1'b1);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  int words_out = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      words_out <= words_out + 1;
      $display("reset_tb: ring word out %08x at ring cycle %0d", ring_out_data, ring_cycle);
    end
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG);
    $display("RESET FAIL: watchdog at %0t ps, the run did not finish", $time);
    $finish;
  end

  // Phases of the run
  int start_cycle;

  initial begin
    $display("reset_tb: phase 1, both resets asserted at 0 ps, clocks running");
    wait (core_seen[2] === 1'b0);
    $display("reset_tb: phase 2, core domain in reset at core cycle %0d, checking from here on", core_cycle);
    wait (ring_seen[2] === 1'b0);
    $display("reset_tb: ring domain in reset at ring cycle %0d, checking from here on", ring_cycle);

    #(RESET_HOLD - $time);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset_tb: phase 3, both resets released at %0t ps, after %0d core and %0d ring cycles low (minimum 4 each)",
             $time, core_cycle, ring_cycle);
    wait (core_seen[2] === 1'b1);
    $display("reset_tb: core domain out of reset at core cycle %0d", core_cycle);
    wait (ring_seen[2] === 1'b1);
    $display("reset_tb: ring domain out of reset at ring cycle %0d", ring_cycle);

    start_cycle = core_cycle;
    $display("reset_tb: phase 4, idle inputs for %0d core cycles", IDLE_CYCLES);
    wait (core_cycle >= start_cycle + IDLE_CYCLES);
    $display("reset_tb: fill_tready %b, job_ready %b, result_valid %b, ring_in_ready %b, ring_out_valid %b",
             fill_tready, job_ready, result_valid, ring_in_ready, ring_out_valid);

    $display("reset_tb: phase 5, %0d ring words through the slave", RING_WORDS);
    ring_send(32'h4000_0050);
    ring_send(32'h0000_0000);
    ring_send(32'h0003_0000);
    ring_send(32'h0102_0000);
    ring_send(32'h8001_1234);
    start_cycle = ring_cycle;
    wait (words_out == RING_WORDS || ring_cycle >= start_cycle + RING_WAIT);
    if (words_out != RING_WORDS) begin
      failures++;
      $display("FAIL ring cycle %0d: %0d of %0d ring words came out", ring_cycle, words_out, RING_WORDS);
    end

    start_cycle = core_cycle;
    $display("reset_tb: phase 6, idle inputs for %0d core cycles", TAIL_CYCLES);
    wait (core_cycle >= start_cycle + TAIL_CYCLES);

    // Report
    $display("reset_tb: checked %0d core cycles (%0d in reset) and %0d ring cycles (%0d in reset), %0d data samples under valid",
             core_checked, core_held_checked, ring_checked, ring_held_checked, data_checked);
    if (failures == 0 && core_held_checked > 0 && ring_held_checked > 0) begin
      $display("RESET PASS: fill_tready, job_ready, result_valid, ring_in_ready, ring_out_valid and scan_out known in every cycle, low in reset");
    end else if (failures == 0) begin
      $display("RESET FAIL: no cycle in reset was checked");
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (signal_failures[index] > 0) begin
          $display("RESET FAIL: %s, %0d samples", first_failure[index], signal_failures[index]);
        end
      end
      $display("RESET FAIL: %0d failed samples", failures);
    end
    $finish;
  end

endmodule
