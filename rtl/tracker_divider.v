// Restoring divider for the peak interpolation, one quotient bit per cycle.
module tracker_divider (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,
  input  wire [42:0] dividend,
  input  wire [33:0] divisor,
  output reg  [10:0] quotient,
  output wire        busy
);

  // The quotient is known to be below 2^11, so the dividend's upper bits already lie below
  // the divisor and only eleven steps are needed.
  reg [33:0] remainder;
  reg [10:0] low_bits;
  reg [3:0]  steps_left;
  reg [33:0] held_divisor;

  wire [34:0] shifted = {remainder, low_bits[10]};
  wire [35:0] trial = {1'b0, shifted} - {2'b00, held_divisor};
  wire        fits = ~trial[35];

  assign busy = steps_left != 4'd0;

  always @(posedge clk) begin
    if (rst) begin
      steps_left <= 4'd0;
    end else if (start) begin
      steps_left <= 4'd11;
    end else if (busy) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      remainder <= {2'b00, dividend[42:11]};
      low_bits <= dividend[10:0];
      held_divisor <= divisor;
      quotient <= 11'd0;
    end else if (busy) begin
      remainder <= fits ? trial[33:0] : shifted[33:0];
      low_bits <= {low_bits[9:0], 1'b0};
      quotient <= {quotient[9:0], fits};
    end
  end

endmodule
