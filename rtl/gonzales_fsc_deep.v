// Long-baseline derivative: the combiner with a delay buffer of 1,024 samples per antenna.
module gonzales_fsc_deep #(
  parameter LAGS = 12
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ant0_tvalid,
  input  wire [15:0] ant0_tdata,
  input  wire [1:0]  ant0_tuser,
  input  wire        ant1_tvalid,
  input  wire [15:0] ant1_tdata,
  input  wire [1:0]  ant1_tuser,
  input  wire        ant2_tvalid,
  input  wire [15:0] ant2_tdata,
  input  wire [1:0]  ant2_tuser,
  input  wire        ant3_tvalid,
  input  wire [15:0] ant3_tdata,
  input  wire [1:0]  ant3_tuser,
  output wire        out_tvalid,
  output wire [23:0] out_tdata,
  output wire [1:0]  out_tuser,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  gonzales_fsc #(
    .LAGS        (LAGS),
    .DELAY_DEPTH (1024)
  ) u_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .ant0_tvalid (ant0_tvalid),
    .ant0_tdata  (ant0_tdata),
    .ant0_tuser  (ant0_tuser),
    .ant1_tvalid (ant1_tvalid),
    .ant1_tdata  (ant1_tdata),
    .ant1_tuser  (ant1_tuser),
    .ant2_tvalid (ant2_tvalid),
    .ant2_tdata  (ant2_tdata),
    .ant2_tuser  (ant2_tuser),
    .ant3_tvalid (ant3_tvalid),
    .ant3_tdata  (ant3_tdata),
    .ant3_tuser  (ant3_tuser),
    .out_tvalid  (out_tvalid),
    .out_tdata   (out_tdata),
    .out_tuser   (out_tuser),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
