// Four-level requantizer of every antenna and of the sum of the other three.
module requantizer (
  input  wire        clk,
  input  wire        rst,
  input  wire [43:0] z_i,               // phase_rotator outputs, lane a in [11a+10:11a], stage 15
  input  wire [43:0] z_q,
  input  wire [12:0] sum_i,             // combiner, stage 16
  input  wire [12:0] sum_q,
  input  wire        blank,             // combiner, stage 16
  input  wire        threshold_load,    // config_parser, stage 17 event
  input  wire [10:0] threshold_ant,
  input  wire [12:0] threshold_ref,
  output reg  [7:0]  level_ant_i,       // {sign, magnitude} of antenna a in [2a+1:2a], stage 17
  output reg  [7:0]  level_ant_q,
  output reg  [7:0]  level_ref_i,
  output reg  [7:0]  level_ref_q,
  output reg         level_blank
);

  // {sign, magnitude} of total - part against a threshold
  function [1:0] four_level;
    input [14:0] total;
    input [14:0] part;
    input [14:0] threshold;
    reg   [14:0] value;
    reg   [14:0] above;
    reg   [14:0] below;
    begin
      value = total - part;
      above = total - part - threshold;
      below = total - part + threshold;
      four_level = {value[14], value[14] ? below[14] : ~above[14]};
    end
  endfunction

  // STAGE 16
  reg [43:0] lane_i;
  reg [43:0] lane_q;

  always @(posedge clk) begin
    lane_i <= z_i;
    lane_q <= z_q;
  end

  // THRESHOLDS
  reg [10:0] antenna_threshold;
  reg [12:0] reference_threshold;

  always @(posedge clk) begin
    if (rst) begin
      antenna_threshold <= 11'd128;
      reference_threshold <= 13'd256;
    end else if (threshold_load) begin
      antenna_threshold <= threshold_ant;
      reference_threshold <= threshold_ref;
    end
  end

  // The load pulse comes with the first position that uses the new values.
  wire [14:0] antenna_limit = {4'd0, threshold_load ? threshold_ant : antenna_threshold};
  wire [14:0] reference_limit = {2'd0, threshold_load ? threshold_ref : reference_threshold};

  // LEVELS
  wire [14:0] total_i = {{2{sum_i[12]}}, sum_i};
  wire [14:0] total_q = {{2{sum_q[12]}}, sum_q};
  wire [7:0]  next_ant_i;
  wire [7:0]  next_ant_q;
  wire [7:0]  next_ref_i;
  wire [7:0]  next_ref_q;

  genvar a;
  generate
    for (a = 0; a < 4; a = a + 1) begin : antennas
      wire [14:0] value_i = {{4{lane_i[11*a+10]}}, lane_i[11*a +: 11]};
      wire [14:0] value_q = {{4{lane_q[11*a+10]}}, lane_q[11*a +: 11]};

      assign next_ant_i[2*a +: 2] = four_level(value_i, 15'd0, antenna_limit);
      assign next_ant_q[2*a +: 2] = four_level(value_q, 15'd0, antenna_limit);
      assign next_ref_i[2*a +: 2] = four_level(total_i, value_i, reference_limit);
      assign next_ref_q[2*a +: 2] = four_level(total_q, value_q, reference_limit);
    end
  endgenerate

  // STAGE 17
  always @(posedge clk) begin
    level_ant_i <= next_ant_i;
    level_ant_q <= next_ant_q;
    level_ref_i <= next_ref_i;
    level_ref_q <= next_ref_q;
  end

  always @(posedge clk) begin
    if (rst)
      level_blank <= 1'b0;
    else
      level_blank <= blank;
  end

endmodule
