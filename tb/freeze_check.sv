module freeze_check #(
  parameter int LAGS = 16
) (
  input logic                   clk,
  input logic                   rst,
  input logic                   level_blank,
  input logic                   drain,
  input logic                   frozen,
  input logic [4*LAGS-1:0]      restart,
  input logic [14*4*LAGS-1:0]   real_sums,
  input logic [14*4*LAGS-1:0]   imag_sums
);

  localparam int CELLS = 4 * LAGS;
  localparam int REPORT_LIMIT = 8;

  // A reset fills the pipeline with positions before 0, which are not judged.
  localparam int SETTLE = LAGS + 24;

  // The blank flag of a position reaches the correlator at stage 17, the freeze copies take
  // it at stage 18, and the cells add or hold the position's product at stage 19.
  logic [LAGS-2:0]      history;          // blank flags of the LAGS-1 positions before
  logic                 expected;
  logic                 stage18_frozen;
  logic                 stage19_frozen;
  logic [CELLS-1:0]     stage19_restart;
  logic [14*CELLS-1:0]  real_before;
  logic [14*CELLS-1:0]  imag_before;
  int                   settle;
  bit                   judged18;
  bit                   judged19;

  int positions;
  int frozen_positions;
  int held_cells;
  int cleared_cells;
  int errors;

  assign expected = drain | level_blank | (|history);

  task automatic report(input string what);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("freeze check: %s", what);
  endtask

  initial begin
    positions = 0;
    frozen_positions = 0;
    held_cells = 0;
    cleared_cells = 0;
    errors = 0;
    settle = SETTLE;
    judged18 = 1'b0;
    judged19 = 1'b0;
  end

  always @(posedge clk) begin
    // STAGE 17
    if (rst) begin
      settle <= SETTLE;
    end else if (settle > 0) begin
      settle <= settle - 1;
    end else begin
      positions++;
      if (frozen !== expected)
        report($sformatf("freeze %b where the blank window and drain give %b", frozen, expected));
    end
    history <= {history[LAGS-3:0], level_blank};
    stage18_frozen <= expected;
    judged18 <= !rst && settle == 0;

    // STAGE 19
    stage19_frozen <= stage18_frozen;
    stage19_restart <= restart;
    real_before <= real_sums;
    imag_before <= imag_sums;
    judged19 <= judged18 && !rst;

    // AFTER STAGE 19
    // A frozen cell keeps its sums, or clears them when it is dumped at that edge.
    if (judged19 && !rst && stage19_frozen) begin
      frozen_positions++;
      for (int index = 0; index < CELLS; index++) begin
        if (stage19_restart[index]) begin
          cleared_cells++;
          if (real_sums[14*index +: 14] !== 14'd0 || imag_sums[14*index +: 14] !== 14'd0)
            report($sformatf("cell %0d dumped on a frozen position did not clear", index));
        end else begin
          held_cells++;
          if (real_sums[14*index +: 14] !== real_before[14*index +: 14]
              || imag_sums[14*index +: 14] !== imag_before[14*index +: 14])
            report($sformatf("cell %0d changed on a frozen position", index));
        end
      end
    end
  end

  final
    $display("freeze check: %0d positions, %0d frozen, %0d cell sums held, %0d cleared, %0d errors", positions,
             frozen_positions, held_cells, cleared_cells, errors);

endmodule

bind lag_correlator freeze_check #(.LAGS(LAGS)) u_freeze_check (.*);
