// Output registers of the combined stream, with status words in blanked slots.
module output_stage (
  input  wire        clk,
  input  wire        rst,
  input  wire [23:0] sample,                // stage 16
  input  wire        blank,
  input  wire        status_valid,          // stage 18
  input  wire [23:0] status_word,
  output reg         out_tvalid,            // stage 19
  output reg  [23:0] out_tdata,
  output reg  [1:0]  out_tuser
);

  localparam [4:0] FIRST_OUTPUT = 5'd19;

  // FILL COUNT
  // The count reaches 19 in the cycle before position 0 is loaded at stage 19.
  reg [4:0] fill;

  always @(posedge clk) begin
    if (rst) begin
      fill <= 5'd0;
    end else if (fill != FIRST_OUTPUT) begin
      fill <= fill + 5'd1;
    end
  end

  wire running = fill == FIRST_OUTPUT;

  // WIRE STAGES ACROSS THE STRIP, stages 17 and 18
  reg [23:0] sample_17;
  reg [23:0] sample_18;
  reg        blank_17;
  reg        blank_18;

  always @(posedge clk) begin
    if (rst) begin
      blank_17 <= 1'b1;
      blank_18 <= 1'b1;
    end else begin
      blank_17 <= blank;
      blank_18 <= blank_17;
    end
    sample_17 <= sample;
    sample_18 <= sample_17;
  end

  // OUTPUT, stage 19
  wire status_slot = blank_18 && status_valid;

  always @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
      out_tdata <= 24'd0;
      out_tuser <= 2'b00;
    end else if (running) begin
      out_tvalid <= 1'b1;
      out_tdata <= status_slot ? status_word : sample_18;
      out_tuser <= {status_slot, blank_18};
    end else begin
      out_tvalid <= 1'b0;
      out_tdata <= 24'd0;
      out_tuser <= 2'b00;
    end
  end

endmodule
