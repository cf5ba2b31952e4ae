// Reset tree from the rst_n pin to one active-high copy per unit group.
module reset_tree #(
  parameter COPIES = 13
) (
  input  wire              clk,
  input  wire              rst_n,
  output reg  [COPIES-1:0] rst              // third level, one copy per unit group
);

  reg pin_reset;                            // first level, at the pin
  reg tree_reset;                           // second level

  always @(posedge clk) begin
    pin_reset <= ~rst_n;
    tree_reset <= pin_reset;
    rst <= {COPIES{tree_reset}};
  end

endmodule
