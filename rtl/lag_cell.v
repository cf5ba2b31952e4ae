// One lag cell: complex product of four-level codes into two 14-bit pre-accumulators.
module lag_cell (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        hold,             // row frozen, the gate stays closed unless the cell restarts
  input  wire        restart,          // dump or reset: load this position's product alone
  input  wire        zero,             // row frozen, the product counts as zero
  input  wire [3:0]  antenna_level,    // {I sign, I magnitude, Q sign, Q magnitude}
  input  wire [3:0]  reference_level,
  output reg  [13:0] real_sum,
  output reg  [13:0] imag_sum
);

  // signed product of two codes, 1, 3 or 9
  function [13:0] term;
    input [1:0] left;
    input [1:0] right;
    input       negate;
    reg   [13:0] magnitude;
    begin
      if (left[0] & right[0])
        magnitude = 14'd9;
      else if (left[0] | right[0])
        magnitude = 14'd3;
      else
        magnitude = 14'd1;
      if (left[1] ^ right[1] ^ negate)
        term = 14'd0 - magnitude;
      else
        term = magnitude;
    end
  endfunction

  // CLOCK GATE
  wire gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (~hold | restart),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // PRODUCT
  wire [1:0] antenna_i = antenna_level[3:2];
  wire [1:0] antenna_q = antenna_level[1:0];
  wire [1:0] reference_i = reference_level[3:2];
  wire [1:0] reference_q = reference_level[1:0];

  wire [13:0] real_first = zero ? 14'd0 : term(antenna_i, reference_i, 1'b0);
  wire [13:0] real_second = zero ? 14'd0 : term(antenna_q, reference_q, 1'b0);
  wire [13:0] imag_first = zero ? 14'd0 : term(antenna_q, reference_i, 1'b0);
  wire [13:0] imag_second = zero ? 14'd0 : term(antenna_i, reference_q, 1'b1);

  // PRE-ACCUMULATORS
  wire [13:0] real_base = restart ? 14'd0 : real_sum;
  wire [13:0] imag_base = restart ? 14'd0 : imag_sum;

  always @(posedge gated_clk) begin
    real_sum <= real_base + real_first + real_second;
    imag_sum <= imag_base + imag_first + imag_second;
  end

endmodule
