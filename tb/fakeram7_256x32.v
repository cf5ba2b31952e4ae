// Simulation model of the 256 x 32 delay-buffer SRAM macro.
module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] memory [0:255];
  integer    index;

  always @(posedge clk) begin
    if (^{ce_in, we_in, addr_in} === 1'bx && ce_in !== 1'b0) begin
      // An unknown control or address may hit any word, so the whole array is lost.
      for (index = 0; index < 256; index = index + 1) begin
        if (we_in !== 1'b0)
          memory[index] <= 32'bx;
      end
      rd_out <= 32'bx;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 32'bx;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
