module sram_clock_check (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        macro_clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in,
  input logic [63:0] read_register,
  input logic        tracker_data_valid,
  input logic        readout_data_valid,
  input logic        accumulate_read,
  input logic        hold_first
);

  localparam int REPORT_LIMIT = 8;

  // Reference of a macro on the free-running clock
  logic [63:0] shadow [0:255];
  bit          written [0:255];
  logic [63:0] reference_read;
  logic [63:0] reference_register;
  bit          read_known;                // the reference read gave a written word
  bit          register_known;

  bit      armed;
  bit      judged;
  logic    enable_before;
  realtime clock_time;
  realtime macro_time;
  int      window_edges;
  int      edge_number;                   // the bench's cycle of the clk edge

  int clock_edges;
  int macro_edges;
  int enabled_edges;
  int writes;
  int reads;
  int unwritten_reads;
  int read_mismatches;
  int mismatches;

  task automatic report(input string what);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $error("sram clock check: %s", what);
  endtask

  initial begin
    armed = 1'b0;
    judged = 1'b0;
    window_edges = 0;
    edge_number = -1;
    clock_edges = 0;
    macro_edges = 0;
    enabled_edges = 0;
    writes = 0;
    reads = 0;
    unwritten_reads = 0;
    read_mismatches = 0;
    mismatches = 0;
    reference_read = 'x;
    reference_register = 'x;
    read_known = 1'b0;
    register_known = 1'b0;
    foreach (shadow[index]) begin
      shadow[index] = 'x;
      written[index] = 1'b0;
    end
  end

  // READ DATA
  // Every value here is the one held before the edge, so a flag and the word it marks
  // are compared in the cycle in which the consumer takes them. A read of a word never
  // written is only counted, because its value is unknown in four states and arbitrary
  // in two.
  always @(posedge clk) begin
    edge_number++;
    if (armed && (tracker_data_valid === 1'b1 || readout_data_valid === 1'b1
                  || (accumulate_read === 1'b1 && hold_first === 1'b0))) begin
      if (!register_known) begin
        unwritten_reads++;
      end else begin
        reads++;
        if (read_register !== reference_register) begin
          read_mismatches++;
          report($sformatf("edge %0d: read data %h where a free-running macro gives %h (tracker %b, readout %b, accumulate %b)",
                           edge_number, read_register, reference_register, tracker_data_valid, readout_data_valid,
                           accumulate_read));
        end
      end
    end

    // CLOCK EDGE
    judged = armed && scan_en === 1'b0;
    enable_before = ce_in;
    clock_time = $realtime;
    if (judged && ce_in !== 1'b0 && ce_in !== 1'b1)
      report($sformatf("edge %0d: ce_in unknown", edge_number));

    // FREE-RUNNING MACRO
    // The same rules as the macro model, applied at every edge of clk.
    reference_register = reference_read;
    register_known = read_known;
    read_known = 1'b0;
    if ($isunknown({ce_in, we_in, addr_in}) && ce_in !== 1'b0) begin
      if (we_in !== 1'b0) begin
        foreach (shadow[index]) begin
          shadow[index] = 'x;
          written[index] = 1'b0;
        end
      end
      reference_read = 'x;
    end else if (ce_in && we_in) begin
      shadow[addr_in] = wd_in;
      written[addr_in] = 1'b1;
      reference_read = 'x;
      if (armed)
        writes++;
    end else if (ce_in) begin
      reference_read = shadow[addr_in];
      read_known = written[addr_in];
    end else begin
      reference_read = 'x;
    end

    if (rst === 1'b1)
      armed = 1'b1;
  end

  always @(posedge macro_clk) begin
    window_edges++;
    macro_time = $realtime;
  end

  // The gated clock can only rise with clk, so the edges of one cycle are judged at its
  // falling edge. The last edge of a run ends with the bench and is not judged.
  always @(negedge clk) begin
    if (judged) begin
      clock_edges++;
      macro_edges += window_edges;
      if (enable_before === 1'b1)
        enabled_edges++;
      if (window_edges > 1)
        report($sformatf("edge %0d: %0d macro clock edges in one cycle", edge_number, window_edges));
      else if (window_edges == 1 && macro_time != clock_time)
        report($sformatf("edge %0d: macro clock edge off the clk edge", edge_number));
      else if (window_edges == 1 && enable_before !== 1'b1)
        report($sformatf("edge %0d: macro clock edge with ce_in %b", edge_number, enable_before));
      else if (window_edges == 0 && enable_before === 1'b1)
        report($sformatf("edge %0d: no macro clock edge with ce_in 1", edge_number));
    end
    window_edges = 0;
  end

  final begin
    if (clock_edges == 0 || enabled_edges == 0 || reads == 0) begin
      mismatches++;
      $error("sram clock check: no enabled edge or read was judged");
    end
    $display("sram clock check: %0d edges judged, %0d macro edges, %0d enabled edges, %0d writes, %0d reads compared, %0d reads of unwritten words, %0d read mismatches, %0d mismatches",
             clock_edges, macro_edges, enabled_edges, writes, reads, unwritten_reads, read_mismatches, mismatches);
  end

endmodule

bind lag_accumulator sram_clock_check u_sram_clock_check (
  .clk                (clk),
  .rst                (rst),
  .scan_en            (scan_en),
  .macro_clk          (u_sram.u_macro.clk),
  .ce_in              (u_sram.u_macro.ce_in),
  .we_in              (u_sram.u_macro.we_in),
  .addr_in            (u_sram.u_macro.addr_in),
  .wd_in              (u_sram.u_macro.wd_in),
  .read_register      (read_register),
  .tracker_data_valid (tracker_data_valid),
  .readout_data_valid (readout_data_valid),
  .accumulate_read    (accumulate_stage[2]),
  .hold_first         (hold_first)
);
