// Shared signed multiplier of the tracker, two stages.
module tracker_multiplier (
  input  wire               clk,
  input  wire signed [16:0] a,
  input  wire signed [16:0] b,
  output reg  signed [33:0] product      // two edges after the operands
);

  reg signed [26:0] low_part;
  reg signed [24:0] high_part;

  wire signed [33:0] low_wide = {{7{low_part[26]}}, low_part};
  wire signed [33:0] high_wide = {high_part, 9'd0};

  always @(posedge clk) begin
    low_part <= a * $signed({1'b0, b[8:0]});
    high_part <= a * $signed(b[16:9]);
    product <= low_wide + high_wide;
  end

endmodule
