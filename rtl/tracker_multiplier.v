// Shared signed multiplier of the tracker, two stages behind its operand registers.
module tracker_multiplier (
  input  wire               clk,
  input  wire signed [16:0] a,
  input  wire signed [16:0] b,
  output reg  signed [33:0] product      // three edges after the operands
);

  reg signed [16:0] held_a;
  reg signed [16:0] held_b;
  reg signed [23:0] low_part;            // a * b[5:0]
  reg signed [23:0] middle_part;         // a * b[11:6]
  reg signed [21:0] high_part;           // a * b[16:12], signed

  wire signed [33:0] low_wide = {{10{low_part[23]}}, low_part};
  wire signed [33:0] middle_wide = {{4{middle_part[23]}}, middle_part, 6'd0};
  wire signed [33:0] high_wide = {high_part, 12'd0};

  always @(posedge clk) begin
    held_a <= a;
    held_b <= b;
    low_part <= held_a * $signed({1'b0, held_b[5:0]});
    middle_part <= held_a * $signed({1'b0, held_b[11:6]});
    high_part <= held_a * $signed(held_b[16:12]);
    product <= low_wide + middle_wide + high_wide;
  end

endmodule
