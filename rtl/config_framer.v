// Packet framing and shadow words of the configuration stream.
module config_framer #(
  parameter WORDS = 4
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                scan_en,
  input  wire                word_valid,
  input  wire                separator,
  input  wire [15:0]         word,
  output wire                complete,         // last data word taken at this edge
  output reg  [7:0]          register_number,
  output reg  [16*WORDS-1:0] shadow
);

  localparam IDLE = 2'd0;
  localparam DATA = 2'd1;
  localparam DONE = 2'd2;

  reg [1:0] state;
  reg [1:0] index;
  reg [2:0] size;

  wire gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | word_valid | separator),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // REGISTER SIZES
  reg [2:0] header_size;

  always @(*) begin
    case (word[15:8])
      8'h00:   header_size = 3'd1;
      8'h01:   header_size = 3'd2;
      8'h02:   header_size = 3'd2;
      8'h03:   header_size = 3'd2;
      8'h04:   header_size = 3'd3;
      8'h10:   header_size = 3'd4;
      8'h11:   header_size = 3'd4;
      8'h12:   header_size = 3'd4;
      8'h13:   header_size = 3'd4;
      8'h20:   header_size = 3'd4;
      8'h21:   header_size = 3'd4;
      8'h22:   header_size = 3'd4;
      8'h23:   header_size = 3'd4;
      default: header_size = 3'd0;
    endcase
  end

  wire header_good = (header_size != 3'd0) && (word[7:0] == {5'd0, header_size});
  wire data_word = word_valid && (state == DATA);
  wire last_word = (index == size[1:0] - 2'd1);

  assign complete = data_word && last_word;

  // FRAMING
  always @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      index <= 2'd0;
      size <= 3'd0;
      register_number <= 8'd0;
    end else if (separator) begin
      state <= IDLE;
    end else if (word_valid) begin
      case (state)
        IDLE: begin
          register_number <= word[15:8];
          size <= header_size;
          index <= 2'd0;
          if (header_good) begin
            state <= DATA;
          end else begin
            state <= DONE;
          end
        end
        DATA: begin
          index <= index + 2'd1;
          if (last_word) begin
            state <= DONE;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // SHADOW WORDS
  // The framing gate opens at every word and separator on the line, so the shadow words
  // take a gate of their own that opens at data words only.
  wire shadow_clk;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (rst | data_word),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  genvar i;
  generate
    for (i = 0; i < WORDS; i = i + 1) begin : g_word
      always @(posedge shadow_clk) begin
        if (rst) begin
          shadow[16*i +: 16] <= 16'd0;
        end else if (data_word && index == i) begin
          shadow[16*i +: 16] <= word;
        end
      end
    end
  endgenerate

endmodule
