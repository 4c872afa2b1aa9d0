// Single-port SRAM wrapper

module bpr_sram (
  input  logic         clk,
  input  logic         wr_req,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_req,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data
);

  logic       enable;
  logic [5:0] address;

  // Merge the two requesters
  assign enable = wr_req | rd_req;
  assign address = wr_req ? wr_addr : rd_addr;

  fakeram7_64x256 u_ram (
    .rd_out  (rd_data),
    .addr_in (address),
    .we_in   (wr_req),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // Check that the requesters never meet
  always_ff @(posedge clk) begin
    assert ((wr_req & rd_req) !== 1'b1);
  end

endmodule
