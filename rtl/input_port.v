// Antenna port register with the blank marker and the clamp of -128.
module input_port #(
  parameter ANT = 0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        tvalid,
  input  wire [15:0] tdata,
  input  wire [1:0]  tuser,
  output reg  [7:0]  sample_i,              // stage 0
  output reg  [7:0]  sample_q,
  output wire        config_valid,          // stage 0, ant0 only
  output wire        config_separator,
  output wire [15:0] config_data
);

  localparam [7:0] MOST_NEGATIVE = 8'h80;
  localparam [7:0] MARKER_I = 8'h80;
  localparam [7:0] MARKER_Q = 8'h00;

  // SAMPLE
  wire config_word = (ANT == 0) && tuser[1];
  wire blanked = !tvalid || tuser[0] || config_word;
  wire [7:0] clamped_i = (tdata[15:8] == MOST_NEGATIVE) ? 8'h81 : tdata[15:8];
  wire [7:0] clamped_q = (tdata[7:0] == MOST_NEGATIVE) ? 8'h81 : tdata[7:0];

  always @(posedge clk) begin
    sample_i <= blanked ? MARKER_I : clamped_i;
    sample_q <= blanked ? MARKER_Q : clamped_q;
  end

  // CONFIGURATION WORD
  generate
    if (ANT == 0) begin : g_config
      reg        valid_word;
      reg        separator;
      reg [15:0] data;

      always @(posedge clk) begin
        if (rst) begin
          valid_word <= 1'b0;
          separator <= 1'b0;
        end else begin
          valid_word <= tvalid && tuser[1];
          separator <= tvalid && !tuser[1];
        end
        data <= tdata;
      end

      assign config_valid = valid_word;
      assign config_separator = separator;
      assign config_data = data;
    end else begin : g_no_config
      assign config_valid = 1'b0;
      assign config_separator = 1'b0;
      assign config_data = 16'd0;
    end
  endgenerate

endmodule
