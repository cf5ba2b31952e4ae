// Status packets in blanked output slots: tracker estimates and lag readouts.
module status_generator #(
  parameter LAGS = 16
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         blank,                 // combiner, stage 16

  // Estimates
  input  wire         apply,                 // tracker, stage 3 of the apply position
  input  wire [3:0]   estimate_valid,        // tracker results, stable from the apply pulse
  input  wire [3:0]   estimate_edge,
  input  wire [63:0]  estimate_m,
  input  wire [39:0]  estimate_theta,
  input  wire [103:0] estimate_xd,
  input  wire [63:0]  estimate_xp,
  input  wire [7:0]   estimate_number,
  input  wire [23:0]  estimate_length,
  input  wire [3:0]   discarded_delay,       // delay generators, from the cycle after the apply pulse
  input  wire [3:0]   discarded_phase,

  // Lag readout
  input  wire         swap,                  // lag_accumulator, stage 18, the finished bank changes
  input  wire         readout_start,         // lag_accumulator, stage 18
  input  wire         readout_abort,         // lag_accumulator, stage 18
  input  wire [7:0]   finished_number,       // lag_accumulator, number of the finished integration
  input  wire [3:0]   finished_saturated,    // lag_accumulator, per antenna, the finished integration's flags
  output reg          readout_running,       // for the next position
  output reg          readout_sending,
  output reg          readout_read,          // held until readout_taken
  output reg  [6:0]   readout_address,
  input  wire         readout_taken,
  input  wire [63:0]  readout_data,          // {re, im}
  input  wire         readout_data_valid,    // two cycles after readout_taken
  input  wire [63:0]  tracker_data,          // lag_accumulator, the tracker's first read after a swap is cell 0
  input  wire         tracker_data_valid,

  output reg          status_valid,          // stage 18
  output reg  [23:0]  status_word
);

  localparam CELLS = 4 * LAGS;
  localparam [11:0] LAG_WORDS = 12 * LAGS + 1;

  // Every decision below is for the position whose stage-18 edge ends the cycle.

  // SLOT
  reg       blank_17;
  reg [1:0] slot_phase;

  always @(posedge clk) begin
    if (rst) begin
      blank_17 <= 1'b1;
      slot_phase <= 2'd0;
    end else begin
      blank_17 <= blank;
      slot_phase <= slot_phase + 2'd1;
    end
  end

  // Positions 3 mod 4 are the readout slots, two edges ahead of the phase count.
  wire read_slot = slot_phase == 2'd1;

  // ESTIMATES READY
  // The results are taken one cycle before the apply position's decision, so an older
  // packet that starts in that cycle still copies the older results.
  reg [3:0] ready_count;

  always @(posedge clk) begin
    if (rst) begin
      ready_count <= 4'd0;
    end else if (apply) begin
      ready_count <= 4'd14;
    end else if (ready_count != 4'd0) begin
      ready_count <= ready_count - 4'd1;
    end
  end

  wire take_results = ready_count == 4'd1;

  // Per antenna {valid, discarded_d, discarded_p, edge, m, theta, xp'[15:6], xd'[25:6]}
  reg [59:0] pending [0:3];
  reg [7:0]  pending_number;
  reg [23:0] pending_length;
  reg [59:0] sending [0:3];
  reg [23:0] sending_length;
  reg [3:0]  pending_saturated;              // no reset, loaded at take_results
  reg [3:0]  sending_saturated;
  reg        estimates_ready;

  wire pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (rst | take_results),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  integer i;

  always @(posedge pending_clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (rst) begin
        pending[i] <= 60'd0;
      end else begin
        pending[i] <= {estimate_valid[i], discarded_delay[i], discarded_phase[i], estimate_edge[i],
                       estimate_m[16*i +: 16], estimate_theta[10*i +: 10], estimate_xp[16*i+6 +: 10],
                       estimate_xd[26*i+6 +: 20]};
      end
    end
    if (rst) begin
      pending_number <= 8'd0;
      pending_length <= 24'd0;
    end else begin
      pending_number <= estimate_number;
      pending_length <= estimate_length;
    end
    pending_saturated <= finished_saturated;
  end

  // READOUT STATE
  reg       started;                         // header sent
  reg       aborted;
  reg [7:0] readout_number;
  reg [6:0] next_cell;                       // lag sums read
  reg [6:0] cells_sent;                      // lag sums sent, zero fill included
  reg [1:0] word_index;
  reg       holding_full;
  reg       holding_waiting;                 // read done, data still on its way
  reg [1:0] queue_valid;
  reg [6:0] queue_cell;                      // cell at the head of the queue

  wire       running_now = readout_start | (readout_running & ~readout_abort);
  wire [6:0] cell_now = readout_start ? 7'd0 : next_cell;
  wire       queue_hit = queue_valid[0] && queue_cell == cell_now;
  wire       read_now = read_slot && running_now && !holding_full;
  wire       last_read = cell_now == CELLS - 1;
  wire       running_next = running_now && !(read_now && last_read);
  wire       sending_now = readout_sending | readout_start;

  // PACKET CHOICE
  reg       estimates_current;
  reg [3:0] estimates_index;

  wire send_estimates = estimates_current || (!started && estimates_ready);
  wire send_header = !estimates_current && !started && !estimates_ready && sending_now;
  wire send_readout = !estimates_current && started;
  wire send_holding = send_readout && holding_full && !holding_waiting;
  wire send_fill = send_readout && !holding_full && !read_now && !running_next && cells_sent != CELLS;
  wire send_trailer = send_readout && !holding_full && !read_now && !running_next && cells_sent == CELLS;

  wire start_estimates = blank_17 && !estimates_current && !started && estimates_ready;
  wire cell_done = blank_17 && (send_holding || send_fill) && word_index == 2'd2;

  always @(posedge clk) begin
    if (rst) begin
      estimates_ready <= 1'b0;
      estimates_current <= 1'b0;
      estimates_index <= 4'd0;
    end else begin
      if (take_results) begin
        estimates_ready <= 1'b1;
      end else if (start_estimates) begin
        estimates_ready <= 1'b0;
      end
      if (blank_17 && send_estimates) begin
        estimates_index <= estimates_current ? estimates_index + 4'd1 : 4'd1;
        estimates_current <= !(estimates_current && estimates_index == 4'd13);
      end
    end
  end

  wire sending_clk;

  clock_gate u_sending_gate (
    .clk         (clk),
    .enable      (rst | start_estimates),
    .test_enable (scan_en),
    .gated_clk   (sending_clk)
  );

  always @(posedge sending_clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (rst) begin
        sending[i] <= 60'd0;
      end else begin
        sending[i] <= pending[i];
      end
    end
    if (rst) begin
      sending_length <= 24'd0;
    end else begin
      sending_length <= pending_length;
    end
    sending_saturated <= pending_saturated;
  end

  always @(posedge clk) begin
    if (rst) begin
      readout_running <= 1'b0;
      readout_sending <= 1'b0;
      started <= 1'b0;
      aborted <= 1'b0;
      readout_number <= 8'd0;
      next_cell <= 7'd0;
      cells_sent <= 7'd0;
      word_index <= 2'd0;
      holding_full <= 1'b0;
    end else begin
      readout_running <= running_next;

      if (readout_start) begin
        readout_number <= finished_number;
        aborted <= 1'b0;
      end else if (readout_abort && readout_running) begin
        aborted <= 1'b1;
      end

      if (read_now) begin
        next_cell <= cell_now + 7'd1;
      end else if (readout_start) begin
        next_cell <= 7'd0;
      end

      if (read_now) begin
        holding_full <= 1'b1;
      end else if (cell_done && send_holding) begin
        holding_full <= 1'b0;
      end

      if (readout_start) begin
        cells_sent <= 7'd0;
        word_index <= 2'd0;
      end else if (blank_17 && (send_holding || send_fill)) begin
        word_index <= (word_index == 2'd2) ? 2'd0 : word_index + 2'd1;
        if (word_index == 2'd2) begin
          cells_sent <= cells_sent + 7'd1;
        end
      end

      if (blank_17 && send_header) begin
        started <= 1'b1;
      end else if (blank_17 && send_trailer) begin
        started <= 1'b0;
      end

      if (readout_start) begin
        readout_sending <= 1'b1;
      end else if (blank_17 && send_trailer) begin
        readout_sending <= 1'b0;
      end
    end
  end

  // PREFETCH
  // Reads can follow each other every four positions, and a lag sum takes longer than that
  // from request to data, so the next two lag sums are read ahead into a queue, with a new
  // request made while the previous one is still under way. While no readout runs, the
  // queue holds cells 0 and 1 of the finished bank. A read whose data is not in yet leaves
  // the holding register waiting for it.
  //
  // The readout port reaches the new finished bank two positions after a swap, too late for
  // a readout that starts there. Cell 0 is then taken from the tracker's first read, which
  // uses the tracker slot of the swap position and arrives three positions after it, ahead
  // of the readout port's first lag sum.
  reg        snoop_armed;
  reg        request_stale;
  reg        fetch_taken;
  reg        taken_stale;
  reg [6:0]  taken_cell;
  reg [6:0]  fetch_next;
  reg [6:0]  waiting_cell;
  reg [63:0] queue_data [0:1];
  reg [63:0] holding_data;

  wire        snoop_arrives = snoop_armed && tracker_data_valid;
  wire        fetch_arrives = snoop_arrives || (readout_data_valid && fetch_taken && !taken_stale);
  wire [6:0]  arriving_cell = snoop_arrives ? 7'd0 : taken_cell;
  wire [63:0] arriving_data = snoop_arrives ? tracker_data : readout_data;
  wire        wait_now = holding_waiting || (read_now && !queue_hit);
  wire [6:0]  wait_cell = holding_waiting ? waiting_cell : cell_now;
  wire        fill_holding = fetch_arrives && wait_now && arriving_cell == wait_cell;
  wire       push = fetch_arrives && !fill_holding;
  wire       pop = read_now && queue_hit;
  wire       reading_ends = readout_running && !running_next;
  wire       flush = swap || reading_ends;

  wire       request_useful = readout_read && !request_stale;
  wire       taken_useful = fetch_taken && !taken_stale;
  wire [1:0] queued = {1'b0, queue_valid[0] & ~pop} + {1'b0, queue_valid[1]}
                      + {1'b0, request_useful} + {1'b0, taken_useful | snoop_armed};
  wire       request_free = !readout_read || readout_taken;
  wire       fetch_now = request_free && !flush && queued < 2'd2 && fetch_next != CELLS;

  always @(posedge clk) begin
    if (rst) begin
      readout_read <= 1'b0;
      readout_address <= 7'd0;
      request_stale <= 1'b0;
      fetch_taken <= 1'b0;
      taken_stale <= 1'b0;
      taken_cell <= 7'd0;
      fetch_next <= 7'd0;
      snoop_armed <= 1'b0;
      queue_valid <= 2'b00;
      queue_cell <= 7'd0;
      holding_waiting <= 1'b0;
      waiting_cell <= 7'd0;
    end else begin
      // A flush restarts the sequence at cell 0. A read that the holding register waits
      // for is still taken, and any other read under way completes and is dropped.
      if (fetch_now) begin
        readout_read <= 1'b1;
        readout_address <= fetch_next;
        request_stale <= 1'b0;
      end else if (readout_taken) begin
        readout_read <= 1'b0;
      end else if (flush && readout_read && !(wait_now && readout_address == wait_cell)) begin
        request_stale <= 1'b1;
      end

      if (readout_taken) begin
        fetch_taken <= 1'b1;
        taken_cell <= readout_address;
        taken_stale <= request_stale || (flush && !(wait_now && readout_address == wait_cell));
      end else if (readout_data_valid) begin
        fetch_taken <= 1'b0;
      end else if (flush && fetch_taken && !(wait_now && taken_cell == wait_cell)) begin
        taken_stale <= 1'b1;
      end

      if (swap) begin
        fetch_next <= 7'd1;
      end else if (flush) begin
        fetch_next <= 7'd0;
      end else if (fetch_now) begin
        fetch_next <= fetch_next + 7'd1;
      end

      if (swap) begin
        snoop_armed <= 1'b1;
      end else if (tracker_data_valid) begin
        snoop_armed <= 1'b0;
      end

      if (flush) begin
        queue_valid <= 2'b00;
      end else if (pop) begin
        queue_valid <= {queue_valid[1] & push, queue_valid[1] | push};
        queue_cell <= queue_cell + 7'd1;
      end else if (push) begin
        queue_valid <= {queue_valid[0], 1'b1};
        if (!queue_valid[0]) begin
          queue_cell <= arriving_cell;
        end
      end

      holding_waiting <= wait_now && !fill_holding;
      waiting_cell <= wait_cell;
    end
  end

  wire data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rst | pop | push | fill_holding),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (rst) begin
      queue_data[0] <= 64'd0;
      queue_data[1] <= 64'd0;
      holding_data <= 64'd0;
    end else begin
      if (pop) begin
        holding_data <= queue_data[0];
        queue_data[0] <= queue_valid[1] ? queue_data[1] : arriving_data;
        queue_data[1] <= arriving_data;
      end else begin
        if (fill_holding) begin
          holding_data <= arriving_data;
        end
        if (push && !queue_valid[0]) begin
          queue_data[0] <= arriving_data;
        end else if (push) begin
          queue_data[1] <= arriving_data;
        end
      end
    end
  end

  // WORDS
  reg [23:0] estimates_word;
  reg [59:0] antenna_fields;
  reg [1:0]  antenna_word;
  reg        antenna_saturated;

  always @(*) begin
    case (estimates_index)
      4'd2, 4'd3, 4'd4:    antenna_fields = sending[0];
      4'd5, 4'd6, 4'd7:    antenna_fields = sending[1];
      4'd8, 4'd9, 4'd10:   antenna_fields = sending[2];
      default:             antenna_fields = sending[3];
    endcase
    case (estimates_index)
      4'd2, 4'd3, 4'd4:    antenna_saturated = sending_saturated[0];
      4'd5, 4'd6, 4'd7:    antenna_saturated = sending_saturated[1];
      4'd8, 4'd9, 4'd10:   antenna_saturated = sending_saturated[2];
      default:             antenna_saturated = sending_saturated[3];
    endcase
    case (estimates_index)
      4'd2, 4'd5, 4'd8, 4'd11: antenna_word = 2'd0;
      4'd3, 4'd6, 4'd9, 4'd12: antenna_word = 2'd1;
      default:                 antenna_word = 2'd2;
    endcase
    if (!estimates_current) begin
      estimates_word = {4'h1, pending_number, 12'd13};
    end else if (estimates_index == 4'd1) begin
      estimates_word = sending_length;
    end else if (antenna_word == 2'd0) begin
      estimates_word = {3'b000, antenna_saturated, antenna_fields[59:40]};
    end else if (antenna_word == 2'd1) begin
      estimates_word = {2'b00, antenna_fields[39:30], 2'b00, antenna_fields[29:20]};
    end else begin
      estimates_word = {{4{antenna_fields[19]}}, antenna_fields[19:0]};
    end
  end

  reg [23:0] holding_word;

  always @(*) begin
    case (word_index)
      2'd0:    holding_word = holding_data[55:32];
      2'd1:    holding_word = {holding_data[15:0], holding_data[63:56]};
      default: holding_word = {8'h00, holding_data[31:16]};
    endcase
  end

  // STATUS WORD, stage 18
  always @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
      status_word <= 24'd0;
    end else begin
      status_valid <= blank_17 && (send_estimates || send_header || send_holding || send_fill || send_trailer);
      if (send_estimates) begin
        status_word <= estimates_word;
      end else if (send_header) begin
        status_word <= {4'h2, readout_start ? finished_number : readout_number, LAG_WORDS};
      end else if (send_holding) begin
        status_word <= holding_word;
      end else if (send_trailer) begin
        status_word <= {4'h3, readout_number, aborted, 4'b0000, next_cell};
      end else begin
        status_word <= 24'd0;
      end
    end
  end

endmodule
