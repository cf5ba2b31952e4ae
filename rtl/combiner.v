// Four-way sum of the rotated antennas into the combined sample.
module combiner (
  input  wire        clk,
  input  wire        rst,
  input  wire [43:0] lane_i,                // stage 15, antenna a in [11a+10:11a]
  input  wire [43:0] lane_q,
  input  wire [3:0]  lane_blank,
  output reg  [12:0] sum_i,                 // stage 16, unclamped
  output reg  [12:0] sum_q,
  output reg  [23:0] sample,                // stage 16, {I[11:0], Q[11:0]} clamped to 2047
  output reg         blank
);

  // SUMS
  wire [51:0] wide_i;
  wire [51:0] wide_q;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_extend
      assign wide_i[13*lane+12:13*lane] = {{2{lane_i[11*lane+10]}}, lane_i[11*lane+10:11*lane]};
      assign wide_q[13*lane+12:13*lane] = {{2{lane_q[11*lane+10]}}, lane_q[11*lane+10:11*lane]};
    end
  endgenerate

  wire signed [12:0] total_i = wide_i[12:0] + wide_i[25:13] + wide_i[38:26] + wide_i[51:39];
  wire signed [12:0] total_q = wide_q[12:0] + wide_q[25:13] + wide_q[38:26] + wide_q[51:39];
  wire any_blank = |lane_blank;

  // SATURATION
  wire [11:0] limited_i = (total_i > 13'sd2047) ? 12'd2047 : (total_i < -13'sd2047) ? 12'h801 : total_i[11:0];
  wire [11:0] limited_q = (total_q > 13'sd2047) ? 12'd2047 : (total_q < -13'sd2047) ? 12'h801 : total_q[11:0];

  always @(posedge clk) begin
    if (rst) begin
      blank <= 1'b1;
    end else begin
      blank <= any_blank;
    end
    sum_i <= any_blank ? 13'd0 : total_i;
    sum_q <= any_blank ? 13'd0 : total_q;
    sample <= any_blank ? 24'd0 : {limited_i, limited_q};
  end

endmodule
