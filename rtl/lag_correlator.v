// Lag correlator: four rows of lag cells with their freeze and dump sequencer.
module lag_correlator #(
  parameter LAGS = 16
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [7:0]  level_ant_i,       // requantizer, stage 17
  input  wire [7:0]  level_ant_q,
  input  wire [7:0]  level_ref_i,
  input  wire [7:0]  level_ref_q,
  input  wire        level_blank,
  input  wire        drain,             // lag_accumulator, high for every drained position, stage 18 level
  output reg         dump_valid,        // stage 20 of the dumped position
  output reg  [6:0]  dump_cell,
  output reg  [13:0] dump_re,
  output reg  [13:0] dump_im
);

  localparam HALF = LAGS / 2;
  localparam CELLS = 4 * LAGS;
  localparam GROUPS = 8;

  // Reset leaves the counters at position -18 for stage 17 and -17 for stage 16.
  localparam [1:0]       PHASE_RESET = 2'd3;
  localparam [6:0]       CELL_RESET = CELLS - 5;
  localparam [6:0]       CELL_LAST = CELLS - 1;
  localparam [CELLS-1:0] TOKEN_RESET = {{(CELLS - 1){1'b0}}, 1'b1} << (CELLS - 5);
  localparam [5:0]       WINDOW = LAGS - 1;
  localparam [5:0]       WINDOW_END = LAGS;
  localparam [5:0]       WARM_UP = LAGS + 17;

  // FREEZE
  // The count stays above zero while a blanked position lies in the lag window. Reset loads
  // it so that positions up to LAGS-2 are frozen and that blank flags of positions before 0,
  // which the lanes may not have cleared, are never looked at.
  reg [5:0] blank_count;

  wire warming = (blank_count >= WINDOW_END);
  wire window_blank = (blank_count != 6'd0);
  wire frozen = level_blank | window_blank | drain;

  always @(posedge clk) begin
    if (rst)
      blank_count <= WARM_UP;
    else if (warming)
      blank_count <= blank_count - 6'd1;
    else if (level_blank)
      blank_count <= WINDOW;
    else if (window_blank)
      blank_count <= blank_count - 6'd1;
  end

  // DUMP SEQUENCER
  reg [1:0]        phase;               // stage 16, n mod 4
  reg              dump_phase;          // stage 17
  reg [GROUPS-1:0] group_phase;         // stage 17, one copy per half row
  reg [CELLS-1:0]  token;               // stage 17, one-hot cell (n / 4) mod CELLS
  reg [6:0]        sweep_cell;          // stage 17, index of the token

  wire advance = (phase == 2'd0);

  always @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_RESET;
      dump_phase <= 1'b0;
      group_phase <= {GROUPS{1'b0}};
      token <= TOKEN_RESET;
      sweep_cell <= CELL_RESET;
    end else begin
      phase <= phase + 2'd1;
      dump_phase <= advance;
      group_phase <= {GROUPS{advance}};
      if (advance) begin
        token <= {token[CELLS-2:0], token[CELLS-1]};
        sweep_cell <= (sweep_cell == CELL_LAST) ? 7'd0 : sweep_cell + 7'd1;
      end
    end
  end

  // Stage 18. Reset restarts every cell, and with the freeze set the cells load zero.
  reg  [CELLS-1:0] restart;
  wire [CELLS-1:0] phase_spread;

  always @(posedge clk) begin
    restart <= {CELLS{rst}} | (token & phase_spread);
  end

  // ROWS
  wire [14*CELLS-1:0]  real_sums;
  wire [14*CELLS-1:0]  imag_sums;
  wire [14*GROUPS-1:0] group_reals;
  wire [14*GROUPS-1:0] group_imags;

  genvar a;
  genvar h;
  genvar j;
  generate
    for (a = 0; a < 4; a = a + 1) begin : rows
      wire [3:0] antenna_code = {level_ant_i[2*a +: 2], level_ant_q[2*a +: 2]};
      wire [3:0] reference_code = {level_ref_i[2*a +: 2], level_ref_q[2*a +: 2]};

      // Stage 18: A[n-i] in slot i of the antenna line, R[n-j] in slot j of the reference line.
      reg [4*HALF-1:0] antenna_delay;
      reg [4*LAGS-1:0] reference_delay;

      always @(posedge clk) begin
        antenna_delay <= {antenna_delay[4*HALF-5:0], antenna_code};
        reference_delay <= {reference_delay[4*LAGS-5:0], reference_code};
      end

      for (h = 0; h < 2; h = h + 1) begin : halves
        localparam GROUP = 2 * a + h;
        localparam FIRST = a * LAGS + h * HALF;

        // Stage 18: A[n-H] and the freeze, copied for each half row.
        reg [3:0] antenna_copy;
        reg       zero_copy;
        reg       hold_copy;

        always @(posedge clk) begin
          antenna_copy <= antenna_delay[4*HALF-1 -: 4];
          zero_copy <= rst | frozen;
          hold_copy <= rst | frozen;
        end

        for (j = 0; j < HALF; j = j + 1) begin : cells
          localparam LAG = h * HALF + j;
          localparam CELL = FIRST + j;

          assign phase_spread[CELL] = group_phase[GROUP];

          // Stage 19
          lag_cell u_cell (
            .clk             (clk),
            .test_enable     (scan_en),
            .hold            (hold_copy),
            .restart         (restart[CELL]),
            .zero            (zero_copy),
            .antenna_level   (antenna_copy),
            .reference_level (reference_delay[4*LAG +: 4]),
            .real_sum        (real_sums[14*CELL +: 14]),
            .imag_sum        (imag_sums[14*CELL +: 14])
          );
        end

        // Stage 19: the dumped cell of this half row, zero if none.
        reg [13:0] real_pick;
        reg [13:0] imag_pick;
        reg [13:0] group_real;
        reg [13:0] group_imag;
        integer    member;

        always @* begin
          real_pick = 14'd0;
          imag_pick = 14'd0;
          for (member = FIRST; member < FIRST + HALF; member = member + 1) begin
            real_pick = real_pick | (real_sums[14*member +: 14] & {14{restart[member]}});
            imag_pick = imag_pick | (imag_sums[14*member +: 14] & {14{restart[member]}});
          end
        end

        always @(posedge clk) begin
          group_real <= real_pick;
          group_imag <= imag_pick;
        end

        assign group_reals[14*GROUP +: 14] = group_real;
        assign group_imags[14*GROUP +: 14] = group_imag;
      end
    end
  endgenerate

  // DUMP OUTPUT
  reg        valid_stage18;
  reg        valid_stage19;
  reg [6:0]  cell_stage18;
  reg [6:0]  cell_stage19;
  reg [13:0] real_total;
  reg [13:0] imag_total;
  integer    group;

  always @* begin
    real_total = 14'd0;
    imag_total = 14'd0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      real_total = real_total | group_reals[14*group +: 14];
      imag_total = imag_total | group_imags[14*group +: 14];
    end
  end

  // Dumps of positions before 0 are dropped.
  always @(posedge clk) begin
    if (rst) begin
      valid_stage18 <= 1'b0;
      valid_stage19 <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      valid_stage18 <= dump_phase & ~warming;
      valid_stage19 <= valid_stage18;
      dump_valid <= valid_stage19;
    end
  end

  always @(posedge clk) begin
    cell_stage18 <= sweep_cell;
    cell_stage19 <= cell_stage18;
    dump_cell <= cell_stage19;
    dump_re <= real_total;
    dump_im <= imag_total;
  end

endmodule
