// Datapath unit testbench clock, reset and report

  logic    clk = 1'b0;
  logic    rst = 1'b1;
  int      gap_percent;
  longint  cycle = 0;
  int      errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Read the idle rate and release the reset
  task automatic start_bench();
    if (!$value$plusargs("gap_percent=%d", gap_percent)) begin
      gap_percent = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // Count the outputs and report
  task automatic finish_bench(input string unit, input int checked, input int wanted, input int pending);
    if (checked != wanted) begin
      $display("ERROR checked %0d outputs, expected %0d", checked, wanted);
      errors++;
    end
    if (errors == 0 && pending == 0) begin
      $display("PASS %s: %0d outputs checked", unit, checked);
    end else begin
      $display("FAIL %s: %0d errors, %0d outputs missing", unit, errors, pending);
    end
    $finish;
  endtask
