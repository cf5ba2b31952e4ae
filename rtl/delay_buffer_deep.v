// Sample store of one antenna in four-sample words, with the fetched read window and the tap check.
module delay_buffer_deep (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [7:0]  sample_i,              // stage 0
  input  wire [7:0]  sample_q,
  input  wire [9:0]  delay,                 // stage 3
  input  wire [9:0]  fraction,
  input  wire [9:0]  phase,
  output reg  [63:0] taps,                  // stage 8, x[m-1+k] as {I, Q} in [16k+15:16k]
  output reg         taps_blank,
  output reg  [9:0]  taps_fraction,
  output reg  [9:0]  taps_phase
);

  localparam [7:0] MARKER_I = 8'h80;

  // CYCLE COUNT
  // In the cycle after edge E0+c, count is c+1 (mod 4096) and age is c+1 held at 2047.
  reg [11:0] count;
  reg [10:0] age;

  always @(posedge clk) begin
    if (rst) begin
      count <= 12'd0;
      age <= 11'd0;
    end else begin
      count <= count + 12'd1;
      if (age != 11'd2047) begin
        age <= age + 11'd1;
      end
    end
  end

  // WORD ASSEMBLY
  // Word w = {x[4w+3], x[4w+2], x[4w+1], x[4w]}. Sample x[4w+k] is at stage 0 in the cycle
  // with count 4w+k+1, when assembly register k takes it for k = 0 to 2. The write register
  // takes the whole word with x[4w+3] at edge E0+4w+4 and holds it for four cycles, for the
  // SRAM write at edge E0+4w+5 and for the bypass. Their gates are open in reset, as every
  // register gate is, but they have no reset and load only at their own edges.
  wire write_slot = (count[1:0] == 2'd0) && (age >= 11'd4);
  wire [9:0] write_word = count[11:2] - 10'd1;

  reg [47:0] assembly;                      // x[4w+k] in [16k+15:16k]
  reg [63:0] sram_write_data;               // the write register

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_assembly
      wire load = (count[1:0] == k + 1);
      wire assembly_clk;

      clock_gate u_assembly_gate (
        .clk         (clk),
        .enable      (rst | load),
        .test_enable (scan_en),
        .gated_clk   (assembly_clk)
      );

      always @(posedge assembly_clk) begin
        if (load) begin
          assembly[16*k +: 16] <= {sample_i, sample_q};
        end
      end
    end
  endgenerate

  wire write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst | write_slot),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    if (write_slot) begin
      sram_write_data <= {sample_i, sample_q, assembly};
    end
  end

  // FILL CHOICE, stage 3
  // Position q = count - 4 is at stage 3 with m = q - D, and first = m - 1. The candidates
  // are the word of the oldest tap, floor((m-1)/4), the word of the newest tap,
  // floor((m+2)/4), and the word after that. They are words near_0 to near_2 from the
  // oldest one on, each from a subtraction of its own, and late tells whether the newest
  // tap is in the word after the oldest.
  wire [11:0] first = count - 12'd5 - {2'b00, delay};
  wire [11:0] first_next = count - 12'd1 - {2'b00, delay};
  wire [11:0] first_after = count + 12'd3 - {2'b00, delay};
  wire [9:0]  near_0 = first[11:2];
  wire [9:0]  near_1 = first_next[11:2];
  wire [9:0]  near_2 = first_after[11:2];
  wire        late = (first[1:0] != 2'd0);

  // The fills chosen in the two cycles before, still on their way to the window
  reg        request;                       // stage 4
  reg [9:0]  request_tag;
  reg        request_bypass;
  reg        fetch;                         // stage 5
  reg [9:0]  fetch_tag;
  reg        fetch_bypass;

  reg [255:0] slot_data;                    // slot s in [64s+63:64s]
  reg [39:0]  slot_tag;                     // slot s in [10s+9:10s]
  reg [3:0]   slot_valid;

  // A word is held if a valid slot has its tag or a fill for it is on its way. Slot s only
  // ever takes words w with w mod 4 = s, so each slot is compared and no slot is selected.
  wire [3:0] slot_held_0;
  wire [3:0] slot_held_1;
  wire [3:0] slot_held_2;

  genvar h;
  generate
    for (h = 0; h < 4; h = h + 1) begin : g_held
      assign slot_held_0[h] = slot_valid[h] && (slot_tag[10*h +: 10] == near_0);
      assign slot_held_1[h] = slot_valid[h] && (slot_tag[10*h +: 10] == near_1);
      assign slot_held_2[h] = slot_valid[h] && (slot_tag[10*h +: 10] == near_2);
    end
  endgenerate

  wire held_0 = (|slot_held_0) || (request && (request_tag == near_0)) || (fetch && (fetch_tag == near_0));
  wire held_1 = (|slot_held_1) || (request && (request_tag == near_1)) || (fetch && (fetch_tag == near_1));
  wire held_2 = (|slot_held_2) || (request && (request_tag == near_2)) || (fetch && (fetch_tag == near_2));

  // Word B = floor((q+1)/4) is in the write register during the fill. With r = (q+1) mod 4
  // (current_offset), B holds samples q+1-r to q+4-r, so a candidate whose tap sample is
  // q - D + d (d = -1, 2 and 6) is at most B when D + 4 >= d + r and is B when also
  // D + 1 <= d + r. It was taken since reset when q - D + d >= 0, which is age >= D + 4 - d.
  wire [10:0] delay_wide = {1'b0, delay};
  wire [10:0] current_offset = {9'd0, count[1:0] + 2'd1};
  wire        write_frame = (count[1:0] == 2'd0); // q mod 4 = 0, the SRAM port writes
  wire        at_oldest = (delay_wide + 11'd2 <= current_offset);
  wire        at_newest = (delay_wide + 11'd2 >= current_offset) && (delay_wide <= current_offset + 11'd1);
  wire        at_ahead = (delay_wide >= current_offset + 11'd2) && (delay_wide <= current_offset + 11'd5);
  wire        below_newest = (delay_wide + 11'd2 >= current_offset);
  wire        below_ahead = (delay_wide >= current_offset + 11'd2);
  wire        taken_oldest = (age >= delay_wide + 11'd5);
  wire        taken_newest = (age >= delay_wide + 11'd2);
  wire        taken_ahead = ({1'b0, age} + 12'd2 >= {1'b0, delay_wide});

  wire free_oldest = taken_oldest && (at_oldest || !write_frame);
  wire free_newest = taken_newest && below_newest && (at_newest || !write_frame);
  wire free_ahead = taken_ahead && below_ahead && (at_ahead || !write_frame);

  wire take_oldest = free_oldest && !held_0;
  wire take_newest = free_newest && !(late ? held_1 : held_0);
  wire take_ahead = free_ahead && !(late ? held_2 : held_1);

  wire       choose = take_oldest || take_newest || take_ahead;
  wire [9:0] chosen = take_oldest ? near_0 : take_newest ? (late ? near_1 : near_0) : (late ? near_2 : near_1);
  wire       chosen_bypass = take_oldest ? at_oldest : take_newest ? at_newest : at_ahead;

  // SRAM PORT, stage 4
  // A write at edge E0+4w+5, or else the read of a chosen word older than B at edge E0+q+5.
  reg        sram_enable;
  reg        sram_write;
  reg [7:0]  sram_address;
  wire [63:0] sram_read_data;

  always @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      request <= 1'b0;
      fetch <= 1'b0;
    end else begin
      sram_enable <= write_slot || (choose && !chosen_bypass);
      sram_write <= write_slot;
      request <= choose;
      fetch <= request;
    end
    sram_address <= write_slot ? write_word[7:0] : chosen[7:0];
    request_tag <= chosen;
    request_bypass <= chosen_bypass;
    fetch_tag <= request_tag;
    fetch_bypass <= request_bypass;
  end

  sram_256x64 u_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (sram_enable),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data)
  );

  // EMPTYING
  // The write of word w + 256 at edge E0+4w+5 empties the slot that holds word w, so a tag
  // that comes round again 1,024 words later is neither held nor good. The match is taken
  // one cycle earlier, and a fill that lands in that slot at edge E0+4w+4 replaces the word
  // instead. write_empties names the slot by sram_address.
  wire [9:0] overwritten = write_word - 10'd256;
  wire landing = fetch && (fetch_tag[1:0] == write_word[1:0]);
  wire stale = slot_valid[write_word[1:0]] && (slot_tag[10*write_word[1:0] +: 10] == overwritten) && !landing;
  reg  write_empties;

  always @(posedge clk) begin
    if (rst) begin
      write_empties <= 1'b0;
    end else begin
      write_empties <= write_slot && stale;
    end
  end

  // SLOTS, stage 5
  // A fill lands at edge E0+q+6, from the write register (the bypass) or from the read data.
  // Each slot has a gate of its own, open only at the fill that loads it and at the write
  // that empties it. A fill at the same edge takes precedence.
  wire [63:0] fill_data = fetch_bypass ? sram_write_data : sram_read_data;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      wire fill = fetch && (fetch_tag[1:0] == s);
      wire empty = write_empties && (sram_address[1:0] == s);
      wire slot_clk;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (rst | fill | empty),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (rst) begin
          slot_valid[s] <= 1'b0;
        end else if (fill) begin
          slot_valid[s] <= 1'b1;
        end else if (empty) begin
          slot_valid[s] <= 1'b0;
        end
      end

      always @(posedge slot_clk) begin
        if (fill) begin
          slot_data[64*s +: 64] <= fill_data;
          slot_tag[10*s +: 10] <= fetch_tag;
        end
      end
    end
  endgenerate

  // TAP ADDRESSES
  // The oldest tap m - 1 was taken since reset if it is not negative.
  reg [11:0] first_4;
  reg [11:0] first_5;
  reg [11:0] first_6;
  reg [2:0]  oldest_taken_delayed;          // stages 4 to 6
  reg [9:0]  word_0;                        // stage 7
  reg [9:0]  word_1;
  reg [1:0]  offset;
  reg        oldest_taken_7;

  always @(posedge clk) begin
    if (rst) begin
      oldest_taken_delayed <= 3'd0;
      oldest_taken_7 <= 1'b0;
    end else begin
      oldest_taken_delayed <= {oldest_taken_delayed[1:0], taken_oldest};
      oldest_taken_7 <= oldest_taken_delayed[2];
    end
    first_4 <= first;
    first_5 <= first_4;
    first_6 <= first_5;
    word_0 <= first_6[11:2];
    word_1 <= first_6[11:2] + 10'd1;
    offset <= first_6[1:0];
  end

  // TAP SELECTION AND CHECK, stage 8
  // Position q sees the window after edge E0+q+7. The taps lie in word_0 from offset on,
  // and in word_1 unless offset is 0.
  wire [63:0]  data_0 = slot_data[64*word_0[1:0] +: 64];
  wire [63:0]  data_1 = slot_data[64*word_1[1:0] +: 64];
  wire hit_0 = slot_valid[word_0[1:0]] && (slot_tag[10*word_0[1:0] +: 10] == word_0);
  wire hit_1 = slot_valid[word_1[1:0]] && (slot_tag[10*word_1[1:0] +: 10] == word_1);

  wire [127:0] joined = {data_1, data_0};
  wire [63:0]  selected = joined[16*offset +: 64];
  wire hits = hit_0 && (hit_1 || (offset == 2'd0));
  wire marker = (selected[15:8] == MARKER_I) || (selected[31:24] == MARKER_I) || (selected[47:40] == MARKER_I) || (selected[63:56] == MARKER_I);

  always @(posedge clk) begin
    if (rst) begin
      taps_blank <= 1'b1;
    end else begin
      taps_blank <= !(oldest_taken_7 && hits) || marker;
    end
    taps <= selected;
  end

  // FRACTION AND PHASE, stages 4 to 8
  reg [9:0] fraction_delayed [4:7];
  reg [9:0] phase_delayed [4:7];

  always @(posedge clk) begin
    fraction_delayed[4] <= fraction;
    fraction_delayed[5] <= fraction_delayed[4];
    fraction_delayed[6] <= fraction_delayed[5];
    fraction_delayed[7] <= fraction_delayed[6];
    taps_fraction <= fraction_delayed[7];
    phase_delayed[4] <= phase;
    phase_delayed[5] <= phase_delayed[4];
    phase_delayed[6] <= phase_delayed[5];
    phase_delayed[7] <= phase_delayed[6];
    taps_phase <= phase_delayed[7];
  end

endmodule
