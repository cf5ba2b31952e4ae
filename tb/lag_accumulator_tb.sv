`timescale 1ns/1ps

module lag_accumulator_tb;

  parameter LAGS = 12;

  localparam int CELLS = 4 * LAGS;
  localparam int SWEEP = 16 * LAGS;
  localparam int WARM_UP = 18;
  localparam int LENGTH = 8192;
  localparam int REPORT_LIMIT = 8;

  // The first integration keeps its reset length and the tracker is idle, so its drain
  // starts at the first sweep boundary at or after LENGTH and the banks swap one sweep later.
  localparam int SWAP_POSITION = ((LENGTH + SWEEP - 1) / SWEEP) * SWEEP + SWEEP;
  localparam int LAST_POSITION = SWAP_POSITION + 24 * SWEEP;

  localparam longint MAXIMUM = 64'sd2147483647;
  localparam longint MINIMUM = -64'sd2147483648;

  // DESIGN PORTS
  logic        clk;
  logic        rst;
  logic        dump_valid;
  logic [6:0]  dump_cell;
  logic [13:0] dump_re;
  logic [13:0] dump_im;
  logic        drain;
  logic        tracker_taken;
  logic        tracker_data_valid;
  logic [63:0] tracker_data;
  logic        readout_read;
  logic [6:0]  readout_address;
  logic        readout_taken;
  logic        readout_data_valid;
  logic [63:0] readout_data;
  logic        swap;
  logic        generator_swap;
  logic        readout_start;
  logic        readout_abort;
  logic [7:0]  integration_number;
  logic [7:0]  finished_number;
  logic [23:0] length_used;
  logic        finished_bank_ready;
  logic [31:0] measured_gains;
  logic [4:0]  measured_shift;
  logic [31:0] measured_peak_min;

  lag_accumulator #(
    .LAGS (LAGS)
  ) dut (
    .clk                 (clk),
    .rst                 (rst),
    .settings_load       (1'b0),
    .integration_length  (32'd0),
    .gains               (32'd0),
    .tracker_shift       (5'd0),
    .peak_min            (32'd0),
    .readout_request     (1'b0),
    .readout_running     (1'b0),
    .readout_sending     (1'b0),
    .dump_valid          (dump_valid),
    .dump_cell           (dump_cell),
    .dump_re             (dump_re),
    .dump_im             (dump_im),
    .drain               (drain),
    .tracker_read        (1'b0),
    .tracker_address     (7'd0),
    .tracker_taken       (tracker_taken),
    .tracker_data_valid  (tracker_data_valid),
    .tracker_data        (tracker_data),
    .readout_read        (readout_read),
    .readout_address     (readout_address),
    .readout_taken       (readout_taken),
    .readout_data_valid  (readout_data_valid),
    .readout_data        (readout_data),
    .swap                (swap),
    .generator_swap      (generator_swap),
    .readout_start       (readout_start),
    .readout_abort       (readout_abort),
    .integration_number  (integration_number),
    .finished_number     (finished_number),
    .length_used         (length_used),
    .finished_bank_ready (finished_bank_ready),
    .measured_gains      (measured_gains),
    .measured_shift      (measured_shift),
    .measured_peak_min   (measured_peak_min)
  );

  // REFERENCE
  // Sums as the interface states them: the old sum plus the dump, clamped to 32 bits, or the
  // dump alone at the cell's first dump since its bank started integrating.
  int          model_re [0:1][0:CELLS-1];
  int          model_im [0:1][0:CELLS-1];
  logic [7:0]  queue_address [$];
  logic [63:0] queue_data [$];

  int          position;
  int          mismatches;
  int          dumps;
  int          writes;
  int          readbacks;
  int          swaps_seen;
  int          saturated_high;
  int          saturated_low;
  int          landed_high;
  int          landed_low;
  int          released;
  int          replaced;
  bit          done;

  task automatic mismatch(input string what);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("MISMATCH position %0d: %s", position, what);
  endtask

  function automatic int reference_sum(input int old_sum, input logic [13:0] step);
    longint total;
    total = longint'(old_sum) + longint'($signed(step));
    if (total > MAXIMUM)
      return int'(MAXIMUM);
    if (total < MINIMUM)
      return int'(MINIMUM);
    return int'(total);
  endfunction

  function automatic void tally(input int old_sum, input logic [13:0] step, input int new_sum);
    longint total;
    total = longint'(old_sum) + longint'($signed(step));
    if (total > MAXIMUM)
      saturated_high++;
    else if (total < MINIMUM)
      saturated_low++;
    else if (total == MAXIMUM)
      landed_high++;
    else if (total == MINIMUM)
      landed_low++;
    if ((old_sum == int'(MAXIMUM) || old_sum == int'(MINIMUM)) && new_sum != old_sum)
      released++;
  endfunction

  // STIMULUS
  // Each cell has a limit it is pushed towards, the real part to one and the imaginary part
  // to the other. Kind 0 to 3 take random steps that lean towards the limit, kind 4 bounces
  // between the largest steps, kind 5 walks in both directions, kind 6 steps onto the limit
  // exactly and backs off by one, and kind 7 is also dumped in the first sweep of each bank.
  function automatic bit towards_high(input int cell_index, input bit imaginary);
    return ((cell_index % 8) inside {0, 1, 4}) ^ imaginary ^ ((cell_index / 8) % 2 == 1);
  endfunction

  function automatic int preload(input int cell_index, input bit imaginary);
    int distance;
    distance = ((cell_index % 8) == 6) ? 8191 * (cell_index % 3) + 1 : int'($urandom_range(0, 3 * 8191));
    if ((cell_index % 8) == 4)
      distance = 0;
    return towards_high(cell_index, imaginary) ? int'(MAXIMUM) - distance : int'(MINIMUM) + distance;
  endfunction

  function automatic logic [13:0] step(input int cell_index, input bit imaginary, input int sum);
    bit     high;
    longint limit;
    longint gap;
    high = towards_high(cell_index, imaginary);
    limit = high ? MAXIMUM : MINIMUM;
    gap = limit - longint'(sum);
    case (cell_index % 8)
      4: return ($urandom_range(0, 1) != 0) ? 14'h1fff : 14'h2000;
      5: return 14'($urandom_range(0, 16383));
      6: begin
        if (gap == 0)
          return high ? 14'h3fff : 14'h0001;
        if (gap >= -8192 && gap <= 8191)
          return 14'(gap);
        return high ? 14'h1fff : 14'h2000;
      end
      default: begin
        int value;
        value = int'($urandom_range(0, 10239)) - 2048;
        return 14'(high ? value : -value - 1);
      end
    endcase
  endfunction

  // A dump of cell k is taken in the cycle of position 4k+3 of a sweep, when the SRAM's input
  // registers load the accumulation read.
  task automatic drive_position;
    int  cell_index;
    int  bank;
    bit  first;
    int  old_re;
    int  old_im;
    int  new_re;
    int  new_im;
    logic [13:0] re;
    logic [13:0] im;

    dump_valid = 1'b0;
    dump_cell = 7'd0;
    dump_re = 14'd0;
    dump_im = 14'd0;
    if (position < 0 || position >= LAST_POSITION || position % 4 != 3)
      return;

    cell_index = (position % SWEEP) / 4;
    bank = (position >= SWAP_POSITION) ? 1 : 0;
    first = (position < SWEEP) || (position >= SWAP_POSITION && position < SWAP_POSITION + SWEEP);
    if (first && (cell_index % 8) != 7)
      return;

    old_re = model_re[bank][cell_index];
    old_im = model_im[bank][cell_index];
    re = first ? 14'($urandom_range(0, 16383)) : step(cell_index, 1'b0, old_re);
    im = first ? 14'($urandom_range(0, 16383)) : step(cell_index, 1'b1, old_im);
    if (first) begin
      new_re = int'($signed(re));
      new_im = int'($signed(im));
      replaced++;
    end else begin
      new_re = reference_sum(old_re, re);
      new_im = reference_sum(old_im, im);
      tally(old_re, re, new_re);
      tally(old_im, im, new_im);
    end
    model_re[bank][cell_index] = new_re;
    model_im[bank][cell_index] = new_im;
    queue_address.push_back(8'(128 * bank + cell_index));
    queue_data.push_back({new_re, new_im});

    dump_valid = 1'b1;
    dump_cell = 7'(cell_index);
    dump_re = re;
    dump_im = im;
    dumps++;
  endtask

  // WRITE CHECK
  // Every write into the SRAM must be the next expected sum, at its address.
  always @(posedge clk) begin
    if (!rst && dut.u_sram.u_macro.ce_in === 1'b1 && dut.u_sram.u_macro.we_in === 1'b1) begin
      writes++;
      if (queue_address.size() == 0) begin
        mismatch($sformatf("write to address %0d with no dump outstanding", dut.u_sram.u_macro.addr_in));
      end else begin
        if (dut.u_sram.u_macro.addr_in !== queue_address[0])
          mismatch($sformatf("write address %0d, expected %0d", dut.u_sram.u_macro.addr_in, queue_address[0]));
        if (dut.u_sram.u_macro.wd_in !== queue_data[0])
          mismatch($sformatf("sum at address %0d is %h, expected %h", queue_address[0], dut.u_sram.u_macro.wd_in,
                          queue_data[0]));
        void'(queue_address.pop_front());
        void'(queue_data.pop_front());
      end
    end else if (!rst && $isunknown({dut.u_sram.u_macro.ce_in, dut.u_sram.u_macro.we_in})) begin
      mismatch("unknown SRAM enable or write");
    end
  end

  // SWAP CHECK
  always @(posedge clk) begin
    if (!rst && swap === 1'b1) begin
      swaps_seen++;
      if (position != SWAP_POSITION)
        mismatch($sformatf("swap at position %0d, expected %0d", position, SWAP_POSITION));
    end
  end

  // READBACK
  // After the swap bank 0 is the finished bank, so the readout port reads its final sums.
  task automatic read_back(input int cell_index);
    readout_read = 1'b1;
    readout_address = 7'(cell_index);
    do @(negedge clk); while (readout_taken !== 1'b1);
    readout_read = 1'b0;
    do @(negedge clk); while (readout_data_valid !== 1'b1);
    if (readout_data !== {model_re[0][cell_index], model_im[0][cell_index]})
      mismatch($sformatf("readout of bank 0 cell %0d is %h, expected %h", cell_index, readout_data,
                      {model_re[0][cell_index], model_im[0][cell_index]}));
    readbacks++;
  endtask

  // CLOCK AND POSITION
  // Position 0 is the first live position, WARM_UP cycles after the last reset edge.
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    if (rst)
      position <= -WARM_UP;
    else
      position <= position + 1;
  end

  // MAIN
  initial begin
    mismatches = 0;
    dumps = 0;
    writes = 0;
    readbacks = 0;
    swaps_seen = 0;
    saturated_high = 0;
    saturated_low = 0;
    landed_high = 0;
    landed_low = 0;
    released = 0;
    replaced = 0;
    done = 1'b0;
    rst = 1'b1;
    dump_valid = 1'b0;
    dump_cell = 7'd0;
    dump_re = 14'd0;
    dump_im = 14'd0;
    readout_read = 1'b0;
    readout_address = 7'd0;

    // The SRAM model drops its whole array on an unknown enable, so it is loaded only
    // once reset has set the enables.
    repeat (4) @(negedge clk);
    for (int bank = 0; bank < 2; bank++) begin
      for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
        model_re[bank][cell_index] = preload(cell_index, 1'b0);
        model_im[bank][cell_index] = preload(cell_index, 1'b1);
        dut.u_sram.u_macro.memory[128 * bank + cell_index] = {model_re[bank][cell_index], model_im[bank][cell_index]};
      end
    end
    rst = 1'b0;
    while (position < LAST_POSITION + 16) begin
      drive_position();
      @(negedge clk);
    end

    for (int cell_index = 0; cell_index < CELLS; cell_index++)
      read_back(cell_index);
    repeat (4) @(negedge clk);

    for (int bank = 0; bank < 2; bank++) begin
      for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
        if (dut.u_sram.u_macro.memory[128 * bank + cell_index] !== {model_re[bank][cell_index], model_im[bank][cell_index]})
          mismatch($sformatf("stored sum of bank %0d cell %0d is %h, expected %h", bank, cell_index,
                          dut.u_sram.u_macro.memory[128 * bank + cell_index], {model_re[bank][cell_index], model_im[bank][cell_index]}));
      end
    end

    // RESULT
    if (queue_address.size() != 0)
      mismatch($sformatf("%0d dumps were never written", queue_address.size()));
    if (writes != dumps)
      mismatch($sformatf("%0d writes for %0d dumps", writes, dumps));
    if (swaps_seen != 1)
      mismatch($sformatf("%0d swaps, expected 1", swaps_seen));
    if (saturated_high == 0 || saturated_low == 0 || landed_high == 0 || landed_low == 0 || released == 0
        || replaced == 0)
      mismatch("the dumps did not reach every case of the limits");
    $display("lag sums: %0d dumps, %0d sums written and checked, %0d read back, %0d replaced at a first dump",
             dumps, 2 * writes, readbacks, replaced);
    $display("lag sums: %0d clamped high, %0d clamped low, %0d exactly at the top, %0d exactly at the bottom, %0d off a limit",
             saturated_high, saturated_low, landed_high, landed_low, released);
    done = 1'b1;
    if (mismatches > 0) begin
      $display("LAG SUMS FAIL: %0d mismatches", mismatches);
      $fatal(1, "lag sum check failed");
    end
    $display("LAG SUMS PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #((LAST_POSITION + 2000) * 1.0);
    if (!done) begin
      $display("LAG SUMS FAIL: watchdog expired at position %0d", position);
      $fatal(1, "lag sum check timed out");
    end
  end

endmodule
