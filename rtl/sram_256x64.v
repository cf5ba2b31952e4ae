// Single-port 256 x 64 SRAM wrapper with a gated macro clock.
module sram_256x64 (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  // CLOCK GATE
  // The macro gets an edge only where it samples ce_in set. rst stays out of the enable,
  // because the macro has nothing to reset and reset clears enable.
  wire macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
