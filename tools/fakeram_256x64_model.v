// Lag-sum SRAM macro with its array, for the unit proofs against an earlier release.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];

  // The kit's model leaves rd_out undefined after a write and after an edge without ce_in.
  // Here it reads the old word and holds, in both designs of a proof. That the block reads
  // the data only in the cycle after a read rests on the specification and the SRAM clock
  // check of the bench, not on this proof.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
