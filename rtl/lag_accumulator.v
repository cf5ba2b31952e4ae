// Lag-sum memory with its read-modify-write schedule, and the integration control.
module lag_accumulator #(
  parameter LAGS = 16
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        settings_load,       // config_parser, stage 18 event, carries all four settings
  input  wire [31:0] integration_length,
  input  wire [31:0] gains,
  input  wire [4:0]  tracker_shift,
  input  wire [31:0] peak_min,
  input  wire        readout_request,     // config_parser, stage 18 event
  input  wire        readout_running,     // status_generator register, for the position after its last stage-18 edge
  input  wire        readout_sending,     // status_generator register, lag packet not finished, same timing

  input  wire        dump_valid,          // lag_correlator, stage 20
  input  wire [6:0]  dump_cell,
  input  wire [13:0] dump_re,
  input  wire [13:0] dump_im,
  output wire        drain,               // lag_correlator, stage 18 level

  input  wire        tracker_read,        // held until tracker_taken
  input  wire [6:0]  tracker_address,
  output reg         tracker_taken,
  output reg         tracker_data_valid,  // two cycles after tracker_taken
  output wire [63:0] tracker_data,

  input  wire        readout_read,        // held until readout_taken
  input  wire [6:0]  readout_address,
  output reg         readout_taken,
  output reg         readout_data_valid,  // two cycles after readout_taken
  output wire [63:0] readout_data,

  output reg         swap,                // stage 18 event of the swap position
  output reg         generator_swap,      // stage 3 event of the swap position
  output wire        readout_start,       // stage 18 event
  output wire        readout_abort,       // stage 18 event
  output reg  [7:0]  integration_number,
  output reg  [7:0]  finished_number,
  output reg  [23:0] length_used,
  output reg         finished_bank_ready,
  output reg  [31:0] measured_gains,      // settings of the finished integration, for the tracker
  output reg  [4:0]  measured_shift,
  output reg  [31:0] measured_peak_min,
  output wire [3:0]  finished_saturated   // per antenna, a dump of the finished integration was clamped
);

  localparam SWEEP = 16 * LAGS;

  localparam [8:0]  SWEEP_RESET = SWEEP - 18;
  localparam [8:0]  SWEEP_LAST = SWEEP - 1;
  localparam [8:0]  SWAP_LEAD = SWEEP - 16;
  localparam [4:0]  WARM_UP = 5'd18;
  localparam [9:0]  TRACKER_WAIT = 10'd1023;
  localparam [13:0] ABORT_WAIT = 14'd8192;
  localparam [23:0] LENGTH_LIMIT = 24'hffffff;
  localparam [31:0] LENGTH_RESET = 32'd8192;
  localparam [31:0] PEAK_MIN_RESET = 32'd1;

  // POSITION
  // Position n is decided in the cycle before its stage-18 edge, when sweep holds n mod SWEEP.
  // Reset leaves sweep at position -18 and the warm-up count covers positions -18 to -1.
  reg [8:0] sweep;
  reg [4:0] warm_up;
  reg       started;

  wire live = (warm_up == 5'd0);
  wire first_position = live & ~started;
  wire aligned = (sweep == 9'd0);
  wire aligned_next = (sweep == SWEEP_LAST);

  always @(posedge clk) begin
    if (rst) begin
      sweep <= SWEEP_RESET;
      warm_up <= WARM_UP;
      started <= 1'b0;
    end else begin
      sweep <= aligned_next ? 9'd0 : sweep + 9'd1;
      if (!live)
        warm_up <= warm_up - 5'd1;
      started <= live;
    end
  end

  // SETTINGS
  reg [31:0] pending_length;
  reg [31:0] pending_gains;
  reg [4:0]  pending_shift;
  reg [31:0] pending_peak_min;
  reg [31:0] active_gains;
  reg [4:0]  active_shift;
  reg [31:0] active_peak_min;

  wire [31:0] length_next = settings_load ? integration_length : pending_length;

  // INTEGRATION
  reg        requested;                   // drain requested, waiting for a sweep start
  reg        draining;
  reg        waiting;                     // length reached with the tracker idle
  reg [13:0] elapsed;                     // positions since then
  reg [9:0]  busy;                        // tracker positions left after a swap
  reg [31:0] remaining;                   // positions until the length is reached
  reg [23:0] counted;                     // positions of the integration so far
  reg [23:0] drained_length;
  reg        integrating_bank;
  reg        finished_bank;
  reg        first_sweep;                 // position lies in the first sweep of its integration
  reg        readout_held;

  wire swap_now = draining & aligned;
  wire start_now = swap_now | first_position;
  // At a start the tracker is busy, or it is position 0 where no commit can exist yet, so the
  // stored length serves there and keeps the settings pulse off the readout and drain outputs.
  wire reached = start_now ? (pending_length == 32'd0) : (remaining <= 32'd1);
  wire tracker_idle = (busy == 10'd0) & ~swap_now;
  wire drain_open = requested | (draining & ~aligned);
  wire ready = live & reached & tracker_idle & ~drain_open;
  wire [13:0] elapsed_now = waiting ? elapsed + 14'd1 : 14'd0;
  wire overdue = (elapsed_now == ABORT_WAIT);
  wire request_now = ready & (~readout_running | overdue);
  wire drain_start = aligned & (requested | request_now);
  wire draining_now = drain_start | (draining & ~aligned);
  wire swap_next = live & draining_now & aligned_next;

  assign drain = draining_now;
  assign readout_abort = ready & readout_running & overdue;

  always @(posedge clk) begin
    if (rst) begin
      requested <= 1'b0;
      draining <= 1'b0;
      waiting <= 1'b0;
      elapsed <= 14'd0;
      busy <= 10'd0;
      remaining <= 32'd0;
      counted <= 24'd0;
      integrating_bank <= 1'b0;
      first_sweep <= 1'b1;
      integration_number <= 8'd0;
    end else if (live) begin
      requested <= (requested | request_now) & ~aligned;
      draining <= draining_now;
      waiting <= ready;
      elapsed <= elapsed_now;

      if (swap_now)
        busy <= TRACKER_WAIT;
      else if (busy != 10'd0)
        busy <= busy - 10'd1;

      if (start_now)
        remaining <= length_next;
      else if (remaining != 32'd0)
        remaining <= remaining - 32'd1;

      if (start_now)
        counted <= 24'd1;
      else if (counted != LENGTH_LIMIT)
        counted <= counted + 24'd1;

      if (swap_now) begin
        integrating_bank <= ~integrating_bank;
        integration_number <= integration_number + 8'd1;
      end

      first_sweep <= start_now | (first_sweep & ~aligned);
    end
  end

  wire drain_clk;

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (rst | (live & drain_start)),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always @(posedge drain_clk) begin
    if (rst) begin
      drained_length <= 24'd0;
    end else if (live) begin
      if (drain_start)
        drained_length <= counted;
    end
  end

  // PENDING AND ACTIVE SETTINGS
  wire settings_clk;
  wire start_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (rst | settings_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (rst | start_now),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always @(posedge settings_clk) begin
    if (rst) begin
      pending_length <= LENGTH_RESET;
      pending_gains <= 32'd0;
      pending_shift <= 5'd0;
      pending_peak_min <= PEAK_MIN_RESET;
    end else begin
      if (settings_load) begin
        pending_length <= integration_length;
        pending_gains <= gains;
        pending_shift <= tracker_shift;
        pending_peak_min <= peak_min;
      end
    end
  end

  always @(posedge start_clk) begin
    if (rst) begin
      active_gains <= 32'd0;
      active_shift <= 5'd0;
      active_peak_min <= PEAK_MIN_RESET;
    end else begin
      if (start_now) begin
        active_gains <= settings_load ? gains : pending_gains;
        active_shift <= settings_load ? tracker_shift : pending_shift;
        active_peak_min <= settings_load ? peak_min : pending_peak_min;
      end
    end
  end

  // SWAP
  // Both swap pulses and the finished integration's values are registered ahead of the
  // swap position, which is known from the start of the drain.
  always @(posedge clk) begin
    if (rst) begin
      swap <= 1'b0;
      generator_swap <= 1'b0;
    end else begin
      swap <= swap_next;
      generator_swap <= live & draining_now & (sweep == SWAP_LEAD);
    end
  end

  // swap_next is the deepest gate enable of the block. Should its setup at the gate fail,
  // aligned_next can take its place, because the load keeps its own condition.
  wire swap_clk;

  clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (rst | swap_next),
    .test_enable (scan_en),
    .gated_clk   (swap_clk)
  );

  always @(posedge swap_clk) begin
    if (rst) begin
      finished_bank_ready <= 1'b0;
      finished_bank <= 1'b1;
      finished_number <= 8'd0;
      length_used <= 24'd0;
      measured_gains <= 32'd0;
      measured_shift <= 5'd0;
      measured_peak_min <= PEAK_MIN_RESET;
    end else begin
      if (swap_next) begin
        finished_bank_ready <= 1'b1;
        finished_bank <= integrating_bank;
        finished_number <= integration_number;
        length_used <= drained_length;
        measured_gains <= active_gains;
        measured_shift <= active_shift;
        measured_peak_min <= active_peak_min;
      end
    end
  end

  // READOUT REQUESTS
  // The drain request of a position is settled before its readout request, so a request
  // at the position where the drain is requested is held.
  wire drain_busy = request_now | requested | draining_now;
  wire readout_busy = (readout_running & ~readout_abort) | readout_sending;
  wire fresh_request = live & readout_request & ~readout_held & ~readout_busy;

  assign readout_start = (readout_held & swap_now) | (fresh_request & ~drain_busy & finished_bank_ready);

  always @(posedge clk) begin
    if (rst)
      readout_held <= 1'b0;
    else
      readout_held <= (readout_held & ~swap_now) | (fresh_request & (drain_busy | ~finished_bank_ready));
  end

  // SRAM SCHEDULE
  // Slot of the operation that the SRAM input registers take at the end of this cycle:
  // the SRAM then reads for the accumulation at the stage-18 edge of positions n mod 4 = 0,
  // reads for the tracker at 1, writes the accumulation at 2 and reads for the readout at 3.
  wire load_accumulate = (sweep[1:0] == 2'd3);
  wire load_tracker = (sweep[1:0] == 2'd0);
  wire load_write = (sweep[1:0] == 2'd1);
  wire load_readout = (sweep[1:0] == 2'd2);

  reg         write_pending;
  reg  [7:0]  write_address;
  reg         memory_enable;
  reg         memory_write;
  reg  [7:0]  memory_address;
  reg  [63:0] memory_write_data;
  wire [63:0] memory_read_data;

  wire take_accumulate = load_accumulate & dump_valid;
  wire take_tracker = load_tracker & tracker_read;
  wire take_write = load_write & write_pending;
  wire take_readout = load_readout & readout_read;

  always @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= take_accumulate | take_tracker | take_write | take_readout;
      memory_write <= take_write;
    end
  end

  // Bank and first-sweep flag of the dumped position, stage 20
  reg bank_stage19;
  reg bank_stage20;
  reg first_stage19;
  reg first_stage20;

  always @(posedge clk) begin
    bank_stage19 <= integrating_bank;
    bank_stage20 <= bank_stage19;
    first_stage19 <= first_sweep;
    first_stage20 <= first_stage19;
  end

  always @(posedge clk) begin
    case (sweep[1:0])
      2'd3:    memory_address <= {bank_stage20, dump_cell};
      2'd0:    memory_address <= {finished_bank, tracker_address};
      2'd1:    memory_address <= write_address;
      default: memory_address <= {finished_bank, readout_address};
    endcase
  end

  sram_256x64 u_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (memory_enable),
    .write       (memory_write),
    .address     (memory_address),
    .write_data  (memory_write_data),
    .read_data   (memory_read_data)
  );

  reg [63:0] read_register;

  always @(posedge clk) begin
    read_register <= memory_read_data;
  end

  // READ-MODIFY-WRITE
  // A dump is read in slot 0, added in the cycle after the read data is registered, and
  // written in slot 2 of the next four-cycle round. The next dump of the same cell comes a
  // whole sweep later.
  function [31:0] saturating_add;
    input [31:0] sum;
    input [13:0] step;
    reg   [32:0] total;
    begin
      total = {sum[31], sum} + {{19{step[13]}}, step};
      if (total[32] == total[31])
        saturating_add = total[31:0];
      else
        saturating_add = {total[32], {31{total[31]}}};
    end
  endfunction

  reg [13:0] hold_re;
  reg [13:0] hold_im;
  reg        hold_first;
  reg [7:0]  hold_address;
  reg [2:0]  accumulate_stage;            // read issued, read done, data registered

  wire [31:0] dump_re_wide = {{18{hold_re[13]}}, hold_re};
  wire [31:0] dump_im_wide = {{18{hold_im[13]}}, hold_im};
  wire [31:0] sum_re = saturating_add(read_register[63:32], hold_re);
  wire [31:0] sum_im = saturating_add(read_register[31:0], hold_im);

  wire hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (rst | take_accumulate),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    if (take_accumulate) begin
      hold_re <= dump_re;
      hold_im <= dump_im;
      hold_first <= first_stage20;
      hold_address <= {bank_stage20, dump_cell};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      accumulate_stage <= 3'd0;
      write_pending <= 1'b0;
    end else begin
      accumulate_stage <= {accumulate_stage[1:0], take_accumulate};
      if (accumulate_stage[2])
        write_pending <= 1'b1;
      else if (take_write)
        write_pending <= 1'b0;
    end
  end

  wire write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst | accumulate_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // The first dump into a bank since it started integrating replaces the old sum.
  always @(posedge write_clk) begin
    if (accumulate_stage[2]) begin
      memory_write_data <= hold_first ? {dump_re_wide, dump_im_wide} : {sum_re, sum_im};
      write_address <= hold_address;
    end
  end

  // SATURATION FLAGS
  // Made in metal from spare flops, which have no reset: the first-position clear of bank 0
  // removes whatever a reset leaves, and a bank's flags clear when it starts to integrate.
  // The flags are read while hold_address still names the dumped cell.
  function clamped;
    input [31:0] sum;
    input [13:0] step;
    reg   [32:0] total;
    begin
      total = {sum[31], sum} + {{19{step[13]}}, step};
      clamped = total[32] != total[31];
    end
  endfunction

  reg       saturation_event;
  reg [3:0] saturated_bank0;
  reg [3:0] saturated_bank1;

  wire [6:0] event_cell = hold_address[6:0];
  wire [3:0] event_antenna = (event_cell < LAGS) ? 4'b0001 :
                             (event_cell < 2 * LAGS) ? 4'b0010 :
                             (event_cell < 3 * LAGS) ? 4'b0100 : 4'b1000;
  wire [3:0] set_bank0 = {4{saturation_event & ~hold_address[7]}} & event_antenna;
  wire [3:0] set_bank1 = {4{saturation_event & hold_address[7]}} & event_antenna;

  // swap is high in exactly the swap_now cycle, before integrating_bank flips.
  wire clear_bank0 = ~started | (swap & integrating_bank);
  wire clear_bank1 = swap & ~integrating_bank;

  always @(posedge clk) begin
    saturation_event <= accumulate_stage[2] & ~hold_first &
                        (clamped(read_register[63:32], hold_re) | clamped(read_register[31:0], hold_im));
    saturated_bank0 <= clear_bank0 ? 4'd0 : saturated_bank0 | set_bank0;
    saturated_bank1 <= clear_bank1 ? 4'd0 : saturated_bank1 | set_bank1;
  end

  assign finished_saturated = finished_bank ? saturated_bank1 : saturated_bank0;

  // READ PORTS
  // The drain's last write lands seven cycles after the swap pulse, in cell 4*LAGS-1, so a
  // reader of the new finished bank starts at cell 0.
  reg tracker_stage;
  reg readout_stage;

  always @(posedge clk) begin
    if (rst) begin
      tracker_taken <= 1'b0;
      tracker_stage <= 1'b0;
      tracker_data_valid <= 1'b0;
      readout_taken <= 1'b0;
      readout_stage <= 1'b0;
      readout_data_valid <= 1'b0;
    end else begin
      tracker_taken <= take_tracker;
      tracker_stage <= tracker_taken;
      tracker_data_valid <= tracker_stage;
      readout_taken <= take_readout;
      readout_stage <= readout_taken;
      readout_data_valid <= readout_stage;
    end
  end

  assign tracker_data = read_register;
  assign readout_data = read_register;

endmodule
