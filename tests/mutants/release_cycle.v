// Flags of the two cycles after a reset edge, for the masks of the mutant proofs.
module release_cycle (
  input  wire clk,
  input  wire rst,
  output reg  reset_seen,                   // reset at the last edge
  output reg  released                      // reset at the edge before, not at the last
);

  always @(posedge clk) begin
    reset_seen <= rst;
    released <= reset_seen & ~rst;
  end

endmodule
