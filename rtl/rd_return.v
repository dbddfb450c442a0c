// Read return path: R beat capture, tag lookup and crossbar.
module rd_return #(
  parameter NUM_STREAMS = 8
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  input  wire          rbeat_valid,
  input  wire [511:0]  rbeat_data,
  input  wire [7:0]    rbeat_id,
  input  wire [1:0]    rbeat_resp,
  input  wire          rbeat_last,

  input  wire          tag_wr_valid,
  input  wire [7:0]    tag_wr_id,
  input  wire [63:0]   tag_wr_data,
  output wire [1:0]    tag_rd_next,
  output wire          id_release_valid,
  output wire [7:0]    id_release_id,

  output wire          stage1_valid,    // a beat in stage 1

  output reg  [3:0]    arr_valid,       // contribution at each bank (cycle 4)
  output wire [31:0]   arr_row,
  output wire [319:0]  arr_row_hot,     // the same, decoded per bank: {4 copies of row[3:0], row[7:4]}, each one-hot
  output wire [15:0]   arr_full,        // quarter covered, per RAM
  output wire [3:0]    arr_error,
  output wire [511:0]  arr_data,        // halfwords in RAM order, for every bank
  output wire [15:0]   arr_age,         // cycles since capture, for the bound check
  output wire [1:0]    next_line_valid, // the two lines one cycle ahead (cycle 3), {hi, lo}
  output wire [1:0]    next_bank_lo,    // the high line is in the next bank
  output wire [7:0]    next_full,       // their full quarters, {hi, lo}

  output wire [1:0]    next_part_valid, // partial quarters one cycle ahead (cycle 3)
  output wire [3:0]    next_part_bank,
  output wire [15:0]   next_part_row,
  output wire [3:0]    next_part_ram,

  output reg  [1:0]    part_valid,      // partial quarters at the write buffer (cycle 4)
  output wire [3:0]    part_bank,
  output wire [15:0]   part_row,
  output wire [3:0]    part_ram,
  output wire [15:0]   part_hmask,
  output wire [255:0]  part_data,
  output wire [7:0]    part_age
);

  genvar id;
  genvar bank;
  genvar half;

  // STAGE 1: TAG READ
  reg         s1_valid;
  reg [7:0]   s1_id;
  reg         s1_last;
  reg         s1_error;
  reg [3:0]   s1_age;
  reg [511:0] s1_data;
  wire        s1_clk;

  always @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= rbeat_valid;
  end

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (rbeat_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_id    <= rbeat_id;
    s1_last  <= rbeat_last;
    s1_error <= |rbeat_resp;
    s1_age   <= 4'd1;
    s1_data  <= rbeat_data;
  end

  // Bit j warns read issue that tag RAM j is read in the next cycle.
  assign tag_rd_next[0] = rbeat_valid & ~rbeat_id[0];
  assign tag_rd_next[1] = rbeat_valid & rbeat_id[0];

  wire [1:0]  tag_read;
  wire [1:0]  tag_write;
  wire [63:0] tag_rdata0;
  wire [63:0] tag_rdata1;

  assign tag_read[0]  = s1_valid & ~s1_id[0];
  assign tag_read[1]  = s1_valid & s1_id[0];
  assign tag_write[0] = tag_wr_valid & ~tag_wr_id[0];
  assign tag_write[1] = tag_wr_valid & tag_wr_id[0];

  tag_ram u_tag_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (tag_read[0] | tag_write[0]),
    .write   (~tag_read[0]),
    .addr    (tag_read[0] ? s1_id[7:1] : tag_wr_id[7:1]),
    .wdata   (tag_wr_data),
    .rdata   (tag_rdata0)
  );

  tag_ram u_tag_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (tag_read[1] | tag_write[1]),
    .write   (~tag_read[1]),
    .addr    (tag_read[1] ? s1_id[7:1] : tag_wr_id[7:1]),
    .wdata   (tag_wr_data),
    .rdata   (tag_rdata1)
  );

  // BEAT COUNTERS
  // Read in stage 1 and written back in stage 2, both from registered IDs,
  // so that the 256-way read and write stay off the port flops. A beat of
  // the ID in stage 2 forwards its count. The counters take their reset
  // from a local register, which eases its fanout.
  reg          count_rst;
  reg          s2_valid;
  reg [7:0]    s2_id;
  reg          s2_last;
  reg [1:0]    s2_beat;
  wire [511:0] beat_flat;
  wire [1:0]   beat_index;
  wire [1:0]   s2_beat_next;

  assign s2_beat_next = s2_last ? 2'd0 : s2_beat + 2'd1;
  assign beat_index   = (s2_valid & (s2_id == s1_id)) ? s2_beat_next : beat_flat[2*s1_id +: 2];

  always @(posedge clk) begin
    count_rst <= rst;
  end

  generate
    for (id = 0; id < 256; id = id + 1) begin : g_beat
      localparam [7:0] ID_INDEX = id;

      wire      count_clk;
      reg [1:0] count;

      clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_rst | (s2_valid & (s2_id == ID_INDEX))),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always @(posedge count_clk) begin
        if (count_rst)
          count <= 2'd0;
        else
          count <= s2_beat_next;
      end

      assign beat_flat[2*id +: 2] = count;
    end
  endgenerate

  // STAGE 2: LINES AND RANGES
  // The beat data is held inverted here and in stage 3 is held true again,
  // so that no flop of the pipeline needs an inverter behind its QN output.
  reg         s2_error;
  reg [3:0]   s2_age;
  reg [511:0] s2_data_n;
  reg         release_valid;
  wire        s2_clk;

  always @(posedge clk) begin
    if (rst) begin
      s2_valid      <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      s2_valid      <= s1_valid;
      release_valid <= s1_valid & s1_last;
    end
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_id     <= s1_id;
    s2_last   <= s1_last;
    s2_error  <= s1_error;
    s2_beat   <= beat_index;
    s2_age    <= s1_age + 4'd1;
    s2_data_n <= ~s1_data;
  end

  assign id_release_valid = release_valid;
  assign id_release_id    = s2_id;

  wire [63:0] tag;
  wire [3:0]  tag_ctx;
  wire [9:0]  tag_line0;
  wire [7:0]  tag_next_group;
  wire [4:0]  tag_shift;
  wire [4:0]  tag_first;
  wire [4:0]  tag_last;
  wire [1:0]  tag_beats_m1;

  assign tag            = s2_id[0] ? tag_rdata1 : tag_rdata0;
  assign tag_ctx        = tag[3:0];
  assign tag_line0      = tag[13:4];
  assign tag_next_group = tag[21:14];
  assign tag_shift      = tag[28:24];
  assign tag_first      = tag[33:29];
  assign tag_last       = tag[38:34];
  assign tag_beats_m1   = tag[23:22];

  // Useful halfwords of this beat, moved to destination positions. The
  // sums of the first and the last halfword are formed for every beat and
  // then chosen, which keeps them close to the tag RAM output.
  wire [5:0] first_sum;
  wire [5:0] last_sum;
  wire [5:0] start_sum;
  wire [5:0] end_sum;
  wire       wrap;

  assign first_sum = {1'b0, tag_first} + {1'b0, tag_shift};
  assign last_sum  = {1'b0, tag_last} + {1'b0, tag_shift};
  assign wrap      = first_sum[5];
  assign start_sum = (s2_beat == 2'd0) ? first_sum : {1'b0, tag_shift};
  assign end_sum   = s2_last ? last_sum : ({1'b0, tag_shift} + 6'd31);

  // The low and the high line of the beat. The line offset is the beat
  // index less the wrap of the first halfword, and both choices are formed
  // before the wrap is known.
  wire [1:0] first_place;
  wire [2:0] place;
  wire [1:0] bank_base;
  wire       beyond_lo;
  wire       beyond_hi;
  wire [1:0] bank_lo;
  wire [7:0] row_lo;
  wire [7:0] row_hi;
  wire       has_lo;
  wire       has_hi;

  assign first_place = tag_line0[1:0] - tag_ctx[1:0];
  assign place       = {1'b0, first_place} + {1'b0, s2_beat};
  assign bank_base   = tag_line0[1:0] + s2_beat;
  assign beyond_lo   = wrap ? (place >= 3'd5) : (place >= 3'd4);
  assign beyond_hi   = wrap ? (place >= 3'd4) : (place >= 3'd3);
  assign bank_lo     = wrap ? bank_base - 2'd1 : bank_base;
  assign row_lo      = beyond_lo ? tag_next_group : tag_line0[9:2];
  assign row_hi      = beyond_hi ? tag_next_group : tag_line0[9:2];
  assign has_lo      = ~start_sum[5];
  assign has_hi      = end_sum[5];

  // Halfword ranges in both lines, and their full quarters. Quarter q of a
  // line is stored in data RAM q of its bank.
  wire [4:0] first_lo;
  wire [4:0] final_lo;
  wire [4:0] first_hi;
  wire [4:0] final_hi;
  wire [3:0] full_lo;
  wire [3:0] full_hi;

  assign first_lo = start_sum[4:0];
  assign final_lo = end_sum[5] ? 5'd31 : end_sum[4:0];
  assign first_hi = start_sum[5] ? start_sum[4:0] : 5'd0;
  assign final_hi = end_sum[4:0];

  rob_quarters u_quarters_lo (
    .first (first_lo),
    .last  (final_lo),
    .full  (full_lo)
  );

  rob_quarters u_quarters_hi (
    .first (first_hi),
    .last  (final_hi),
    .full  (full_hi)
  );

  // STAGE 3: CROSSBAR
  // The two lines are registered as such and routed to their banks here,
  // and the partial quarters are found from the registered range.
  reg [1:0]   s3_line_valid;     // {hi, lo}
  reg [1:0]   s3_bank_lo;
  reg [7:0]   s3_row_lo;
  reg [7:0]   s3_row_hi;
  reg [3:0]   s3_full_lo;
  reg [3:0]   s3_full_hi;
  reg [19:0]  s3_shift;          // four copies
  reg [4:0]   s3_start;
  reg [4:0]   s3_end;
  reg         s3_error;
  reg [3:0]   s3_age;
  reg [511:0] s3_data;
  wire        s3_clk;

  always @(posedge clk) begin
    if (rst) begin
      s3_line_valid <= 2'd0;
    end else begin
      s3_line_valid <= {2{s2_valid}} & {has_hi, has_lo};
    end
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_shift       <= {4{tag_shift}};
    s3_bank_lo     <= bank_lo;
    s3_row_lo      <= row_lo;
    s3_row_hi      <= row_hi;
    s3_full_lo     <= full_lo;
    s3_full_hi     <= full_hi;
    s3_start       <= start_sum[4:0];
    s3_end         <= end_sum[4:0];
    s3_error       <= s2_error;
    s3_age         <= s2_age + 4'd1;
    s3_data        <= ~s2_data_n;
  end

  // Part 0 is the start of the first part of the beat, in the low line if
  // it has one, and part 1 the end of its last part. A part alone that
  // starts and ends in one quarter is part 0 only.
  wire        same_quarter;
  wire [1:0]  s3_part_valid;
  wire [3:0]  s3_part_ram;
  wire [15:0] s3_part_hmask;

  assign same_quarter     = ~(&s3_line_valid) & (s3_start[4:3] == s3_end[4:3]);
  assign s3_part_valid[0] = (|s3_line_valid) & ((s3_start[2:0] != 3'd0) | (same_quarter & (s3_end[2:0] != 3'd7)));
  assign s3_part_valid[1] = (|s3_line_valid) & (s3_end[2:0] != 3'd7) & ~same_quarter;
  assign s3_part_ram      = {s3_end[4:3], s3_start[4:3]};
  assign s3_part_hmask    = {8'hff >> (3'd7 - s3_end[2:0]),
                             (8'hff << s3_start[2:0]) & (same_quarter ? (8'hff >> (3'd7 - s3_end[2:0])) : 8'hff)};

  wire [3:0]  s3_bank_valid;
  wire [3:0]  s3_to_lo;
  wire [1:0]  s3_bank_hi;
  wire [3:0]  s3_part_bank;
  wire [15:0] s3_part_row;

  assign s3_bank_hi   = s3_bank_lo + 2'd1;
  assign s3_part_bank = {s3_line_valid[1] ? s3_bank_hi : s3_bank_lo, s3_line_valid[0] ? s3_bank_lo : s3_bank_hi};
  assign s3_part_row  = {s3_line_valid[1] ? s3_row_hi : s3_row_lo, s3_line_valid[0] ? s3_row_lo : s3_row_hi};

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_s3_bank
      localparam [1:0] BANK_INDEX = bank;

      assign s3_to_lo[bank]      = s3_line_valid[0] & (s3_bank_lo == BANK_INDEX);
      assign s3_bank_valid[bank] = s3_to_lo[bank] | (s3_line_valid[1] & (s3_bank_hi == BANK_INDEX));
    end
  endgenerate

  assign next_line_valid = s3_line_valid;
  assign next_bank_lo    = s3_bank_lo;
  assign next_full       = {s3_full_hi, s3_full_lo};

  wire [511:0] line_data;

  xbar u_xbar (
    .data  (s3_data),
    .shift (s3_shift),
    .line  (line_data)
  );

  // BANK REGISTERS
  // Both lines of a beat take their halfwords from one destination-order
  // copy of it, so the four banks share one data register.
  always @(posedge clk) begin
    if (rst)
      arr_valid <= 4'd0;
    else
      arr_valid <= s3_bank_valid;
  end

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire        bank_clk;
      wire [7:0]  next_row;
      wire [15:0] next_low;
      reg [7:0]   row;
      reg [15:0]  row_high;
      reg [63:0]  row_low;     // one copy for each quarter of the rows
      reg [3:0]   full;        // on the free clock, 0 without an arrival
      reg         error;
      reg [3:0]   age;

      clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (s3_bank_valid[bank]),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      assign next_row = s3_to_lo[bank] ? s3_row_lo : s3_row_hi;
      assign next_low = 16'd1 << next_row[3:0];

      // The decoded row selects the bank's state read, which keeps the
      // 256-way read off the wide fanout of the row bits. The low half is
      // held four times, each copy serving a quarter of the rows, because a
      // single copy drove about 110 loads through four buffer levels.
      always @(posedge bank_clk) begin
        row      <= next_row;
        row_high <= 16'd1 << next_row[7:4];
        row_low  <= {4{next_low}};
        error    <= s3_error;
        age      <= s3_age + 4'd1;
      end

      assign arr_row[8*bank +: 8]       = row;
      assign arr_row_hot[80*bank +: 80] = {row_low, row_high};
      // Each RAM's write select leaves a register, not a gate behind two
      always @(posedge clk) begin
        if (rst)
          full <= 4'd0;
        else
          full <= s3_bank_valid[bank] ? (s3_to_lo[bank] ? s3_full_lo : s3_full_hi) : 4'd0;
      end

      assign arr_full[4*bank +: 4] = full;
      assign arr_error[bank]       = error;
      assign arr_age[4*bank +: 4]  = age;
    end
  endgenerate

  wire        line_clk;
  reg [511:0] line_q;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (|s3_bank_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always @(posedge line_clk) begin
    line_q <= line_data;
  end

  assign arr_data = line_q;

  // PART REGISTERS
  always @(posedge clk) begin
    if (rst)
      part_valid <= 2'd0;
    else
      part_valid <= s3_part_valid;
  end

  generate
    for (half = 0; half < 2; half = half + 1) begin : g_part
      wire        part_clk;
      wire [1:0]  quarter;
      reg  [1:0]  bank_index;
      reg  [7:0]  row;
      reg  [1:0]  ram_index;
      reg  [7:0]  hmask;
      reg  [3:0]  age;
      reg [127:0] data_n;

      assign quarter = s3_part_ram[2*half +: 2];

      clock_gate u_part_gate (
        .clk         (clk),
        .enable      (s3_part_valid[half]),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
      );

      always @(posedge part_clk) begin
        bank_index <= s3_part_bank[2*half +: 2];
        row        <= s3_part_row[8*half +: 8];
        ram_index  <= s3_part_ram[2*half +: 2];
        hmask      <= s3_part_hmask[8*half +: 8];
        age        <= s3_age + 4'd1;
        data_n     <= ~line_data[128*quarter +: 128];
      end

      assign part_bank[2*half +: 2]    = bank_index;
      assign part_row[8*half +: 8]     = row;
      assign part_ram[2*half +: 2]     = ram_index;
      assign part_hmask[8*half +: 8]   = hmask;
      assign part_age[4*half +: 4]     = age;
      assign part_data[128*half +: 128] = ~data_n;
    end
  endgenerate

  assign next_part_valid = s3_part_valid;
  assign next_part_bank  = s3_part_bank;
  assign next_part_row   = s3_part_row;
  assign next_part_ram   = s3_part_ram;

  assign stage1_valid = s1_valid;

  // CHECKS
  // Checked on the falling edge. No flop is known at the first rising edge,
  // rst included, but the reset pins are low before it, so rst loads the
  // asserted synchronizer output there and stays high from the first falling
  // edge until the unit has been reset.
  always @(negedge clk) begin
    if (!rst) begin
      assert (!(tag_read[0] & tag_write[0]));
      assert (!(tag_read[1] & tag_write[1]));
      assert (!(s2_valid & (tag_ctx >= NUM_STREAMS)));
      assert (!(s2_valid & (s2_beat == 2'd0) & s2_last & (tag_last < tag_first)));
      assert (!(s2_valid & (s2_last != (s2_beat == tag_beats_m1))));
      assert (!(s2_valid & (tag[63:39] != 25'd0)));
    end
  end

endmodule
