// Replicated control register

// Keep every copy as its own instance, because synthesis merges identical registers.
(* keep_hierarchy *)
module bpr_replica #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
