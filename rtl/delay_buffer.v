// Sample store of one antenna with the tagged read window and the tap check.
module delay_buffer (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [7:0]  sample_i,              // stage 0
  input  wire [7:0]  sample_q,
  input  wire [8:0]  delay,                 // stage 3
  input  wire [9:0]  fraction,
  input  wire [9:0]  phase,
  output reg  [63:0] taps,                  // stage 8, x[m-1+k] as {I, Q} in [16k+15:16k]
  output reg         taps_blank,
  output reg  [9:0]  taps_fraction,
  output reg  [9:0]  taps_phase
);

  localparam [7:0] MARKER_I = 8'h80;

  // CYCLE COUNT
  // In the cycle after edge E0+c, count is c+1 (mod 2048) and age is c+1 held at 1023.
  reg [10:0] count;
  reg [9:0]  age;

  always @(posedge clk) begin
    if (rst) begin
      count <= 11'd0;
      age <= 10'd0;
    end else begin
      count <= count + 11'd1;
      if (age != 10'd1023) begin
        age <= age + 10'd1;
      end
    end
  end

  // PAIRING, stage 1
  reg [15:0] pair;

  always @(posedge clk) begin
    pair <= {sample_i, sample_q};
  end

  // SRAM PORT
  // Word w = {x[2w+1], x[2w]} is stored at edge E0+2w+3. The pair (p, p+1) reads
  // word W = (p + 3 - D[p+1]) >> 1 at edge E0+p+6, one edge after the newest word
  // that D = 0 can need, so writes and reads alternate.
  wire write_slot = !count[0] && (age >= 10'd2);
  wire read_slot = count[0] && (age >= 10'd5);
  wire [9:0] write_word = count[10:1] - 10'd1;
  wire [10:0] read_offset = count - 11'd2 - {2'b00, delay};
  wire [9:0] read_word = read_offset[10:1];
  wire word_written = age >= ({1'b0, delay} + 10'd2);

  reg        sram_enable;
  reg        sram_write;
  reg [7:0]  sram_address;
  reg [31:0] sram_write_data;
  reg [9:0]  read_tag;
  reg        read_written;
  wire [31:0] sram_read_data;

  always @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= write_slot || read_slot;
      sram_write <= write_slot;
    end
    sram_address <= write_slot ? write_word[7:0] : read_word[7:0];
    sram_write_data <= {sample_i, sample_q, pair};
    read_tag <= read_word;
    read_written <= word_written;
  end

  sram_256x32 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // READ WINDOW
  // The read data goes straight into its slot, so the slots are the read register.
  reg         fetch;
  reg [9:0]   fetch_tag;
  reg         fetch_written;
  reg [127:0] slot_data;                    // slot s in [32s+31:32s]
  reg [39:0]  slot_tag;                     // slot s in [10s+9:10s]
  reg [3:0]   slot_valid;

  always @(posedge clk) begin
    if (rst) begin
      fetch <= 1'b0;
    end else begin
      fetch <= sram_enable && !sram_write;
    end
    fetch_tag <= read_tag;
    fetch_written <= read_written;
  end

  // EMPTYING
  // The write of word w + 256 empties the slot that holds word w, so a tag that comes
  // round again 1,024 words later cannot match it. The match is taken in the cycle before
  // the write, in which fetch is always clear, and write_empties names the slot by sram_address.
  wire [9:0] overwritten = write_word - 10'd256;
  wire stale = slot_valid[write_word[1:0]] && (slot_tag[10*write_word[1:0] +: 10] == overwritten);
  reg  write_empties;

  always @(posedge clk) begin
    if (rst) begin
      write_empties <= 1'b0;
    end else begin
      write_empties <= write_slot && stale;
    end
  end

  // SLOTS
  // Each slot has a gate of its own, open only at the read that fills it and at the write
  // that empties it. A fill at the same edge takes precedence.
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
          slot_valid[s] <= fetch_written;
        end else if (empty) begin
          slot_valid[s] <= 1'b0;
        end
      end

      always @(posedge slot_clk) begin
        if (fill) begin
          slot_data[32*s +: 32] <= sram_read_data;
          slot_tag[10*s +: 10] <= fetch_tag;
        end
      end
    end
  endgenerate

  // TAP ADDRESSES
  // first is m - 1 = p - D[p] - 1, and the oldest tap was taken since reset if it is not negative.
  wire [10:0] first = count - 11'd5 - {2'b00, delay};
  wire oldest_taken = age >= ({1'b0, delay} + 10'd5);

  reg [10:0] first_4;
  reg [10:0] first_5;
  reg [10:0] first_6;
  reg [2:0]  oldest_taken_delayed;          // stages 4 to 6
  reg [9:0]  word_0;                        // stage 7
  reg [9:0]  word_1;
  reg [9:0]  word_2;
  reg        odd;
  reg        oldest_taken_7;

  always @(posedge clk) begin
    if (rst) begin
      oldest_taken_delayed <= 3'd0;
      oldest_taken_7 <= 1'b0;
    end else begin
      oldest_taken_delayed <= {oldest_taken_delayed[1:0], oldest_taken};
      oldest_taken_7 <= oldest_taken_delayed[2];
    end
    first_4 <= first;
    first_5 <= first_4;
    first_6 <= first_5;
    word_0 <= first_6[10:1];
    word_1 <= first_6[10:1] + 10'd1;
    word_2 <= first_6[10:1] + 10'd2;
    odd <= first_6[0];
  end

  // TAP SELECTION AND CHECK, stage 8
  wire [31:0] data_0 = slot_data[32*word_0[1:0] +: 32];
  wire [31:0] data_1 = slot_data[32*word_1[1:0] +: 32];
  wire [31:0] data_2 = slot_data[32*word_2[1:0] +: 32];
  wire hit_0 = slot_valid[word_0[1:0]] && (slot_tag[10*word_0[1:0] +: 10] == word_0);
  wire hit_1 = slot_valid[word_1[1:0]] && (slot_tag[10*word_1[1:0] +: 10] == word_1);
  wire hit_2 = slot_valid[word_2[1:0]] && (slot_tag[10*word_2[1:0] +: 10] == word_2);

  wire [63:0] selected = odd ? {data_2[15:0], data_1, data_0[31:16]} : {data_1, data_0};
  wire hits = hit_0 && hit_1 && (hit_2 || !odd);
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
