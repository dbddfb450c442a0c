// Write master: line buffers, AW and W beats with strobes, write events for completion.
module wr_master #(
  parameter NUM_STREAMS = 2,
  parameter LINE_DEPTH  = 3,       // line buffer entries per bank at two contexts
  parameter BURST_DEPTH = 8        // bursts held from release to their last W beat at two contexts, a power of two
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  // Bursts released by retire, within the credits below
  input  wire          wb_valid,
  input  wire [41:0]   wb_addr,
  input  wire [1:0]    wb_len,
  input  wire [5:0]    wb_slot,
  input  wire [3:0]    wb_ctx,
  input  wire          wb_ctx_last,
  input  wire [2:0]    wb_rob_lines,  // lines with data, leading the burst
  input  wire [1:0]    wb_bank0,      // bank of the first line
  input  wire [4:0]    wb_lo_hw,      // first halfword of the first line
  input  wire [4:0]    wb_hi_hw,      // last halfword of the last line, with wb_ctx_last
  input  wire [5:0]    wb_pad_hw,     // first padding halfword of the last data line, 32 for none
  input  wire [10:0]   wb_attr,       // AXI attributes of the burst's piece
  output reg           wb_credit,
  output reg  [3:0]    line_credit,

  // Retired lines from the ROB, in grant order per bank
  input  wire [3:0]    ret_data_valid,
  input  wire [2047:0] ret_data,
  input  wire [127:0]  ret_mask,      // halfword-valid mask of each line, from the mask RAMs
  input  wire [3:0]    ret_fail,

  // AW and W towards the write port; w_ready follows the fabric's ready in the same cycle
  output wire          aw_valid,
  input  wire          aw_ready,
  output wire [47:0]   aw_addr,
  output wire [7:0]    aw_id,
  output wire [7:0]    aw_len,
  output wire [10:0]   aw_attr,
  output wire          w_valid,
  input  wire          w_ready,
  output wire [511:0]  w_data,
  output wire [63:0]   w_strb,
  output wire          w_last,

  // Events for the descriptor engine
  output reg           ctx_done_valid,
  output reg  [3:0]    ctx_done_ctx,
  output reg           write_valid,    // an AW went to the write port
  output reg  [5:0]    write_slot,
  output reg           fail_valid,     // a line with a failed read went out
  output reg  [5:0]    fail_slot
);

  localparam NS    = NUM_STREAMS;
  localparam CB    = (NS > 8) ? 4 : (NS > 4) ? 3 : (NS > 2) ? 2 : 1;
  localparam ENTRY = 42 + 2 + 6 + CB + 1 + 3 + 2 + 5 + 5 + 6 + 11;

  // From three contexts on, two lines a bank more and twice the bursts (see retire)
  localparam BANK_LINES = (NS > 2) ? LINE_DEPTH + 2 : LINE_DEPTH;
  localparam BURSTS     = (NS > 2) ? 2 * BURST_DEPTH : BURST_DEPTH;
  localparam BITS       = $clog2(BURSTS);
  localparam LINES      = 4 * BANK_LINES;
  localparam EBITS      = (BANK_LINES > 4) ? 3 : (BANK_LINES > 2) ? 2 : 1;
  localparam ABITS      = $clog2(BANK_LINES + 1);
  localparam [EBITS-1:0] LAST_ENTRY = BANK_LINES[EBITS-1:0] - 1'b1;

  integer i;
  genvar  g;

  // BURST QUEUE
  // aw_ptr walks the bursts whose AW is still to go, w_ptr those whose
  // beats are still to be queued.
  reg [ENTRY-1:0] bursts [0:BURSTS-1];
  reg [BITS:0]    put_ptr;
  reg [BITS:0]    aw_ptr;
  reg [BITS:0]    w_ptr;

  wire [ENTRY-1:0] wb_entry = {wb_attr, wb_pad_hw, wb_hi_hw, wb_lo_hw, wb_bank0, wb_rob_lines,
                               wb_ctx_last, wb_ctx[CB-1:0], wb_slot, wb_len, wb_addr};

  wire burst_clk;

  clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (wb_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always @(posedge burst_clk) begin
    if (wb_valid)
      bursts[put_ptr[BITS-1:0]] <= wb_entry;
  end

  localparam LAST = 50 + CB;        // place of the last-burst flag

  wire [ENTRY-1:0] aw_entry   = bursts[aw_ptr[BITS-1:0]];
  wire [41:0]      aw_e_addr  = aw_entry[41:0];
  wire [1:0]       aw_e_len   = aw_entry[43:42];
  wire [5:0]       aw_e_slot  = aw_entry[49:44];
  wire [CB-1:0]    aw_e_ctx   = aw_entry[LAST-1:50];
  wire             aw_e_last  = aw_entry[LAST];
  wire [2:0]       aw_e_rob   = aw_entry[LAST+3:LAST+1];
  wire [1:0]       aw_e_bank0 = aw_entry[LAST+5:LAST+4];
  wire [10:0]      aw_e_attr  = aw_entry[LAST+32:LAST+22];

  wire [ENTRY-1:0] w_entry   = bursts[w_ptr[BITS-1:0]];
  wire [1:0]       w_e_len   = w_entry[43:42];
  wire [5:0]       w_e_slot  = w_entry[49:44];
  wire             w_e_last  = w_entry[LAST];
  wire [2:0]       w_e_rob   = w_entry[LAST+3:LAST+1];
  wire [1:0]       w_e_bank0 = w_entry[LAST+5:LAST+4];
  wire [4:0]       w_e_lo    = w_entry[LAST+10:LAST+6];
  wire [4:0]       w_e_hi    = w_entry[LAST+15:LAST+11];
  wire [5:0]       w_e_pad   = w_entry[LAST+21:LAST+16];

  // RETURN STAGE
  // Retired lines take one register stage on their way to the line buffers,
  // since the banks sit in the middle of the die and the write port on its
  // east edge. Retire counts a line buffer entry as taken from the read on,
  // so a line in the stage already has its entry.
  reg  [3:0]    ret_valid_q;
  reg  [3:0]    ret_fail_q;
  wire [2047:0] ret_data_q;
  wire [127:0]  ret_mask_q;

  always @(posedge clk) begin
    if (rst)
      ret_valid_q <= 4'd0;
    else
      ret_valid_q <= ret_data_valid;
    ret_fail_q <= ret_fail;
  end

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_ret_stage
      localparam BANK    = g / 4;
      localparam QUARTER = g % 4;

      reg  [127:0] data_r;
      reg  [7:0]   mask_r;
      wire         stage_clk;

      // A gate a quarter line, as on the bank outputs, to keep the clock's insertion short
      clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (ret_data_valid[BANK] | rst),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always @(posedge stage_clk) begin
        data_r <= ret_data[512*BANK + 128*QUARTER +: 128];
        mask_r <= ret_mask[32*BANK + 8*QUARTER +: 8];
      end

      assign ret_data_q[512*BANK + 128*QUARTER +: 128] = data_r;
      assign ret_mask_q[32*BANK + 8*QUARTER +: 8]      = mask_r;
    end
  endgenerate

  // LINE BUFFERS
  // A ring per bank, filled in grant order. Retire reads a line only while
  // its bank has a free entry, so a returned line always finds room. Each
  // entry keeps the line's halfword-valid mask, read from the bank's mask RAM
  // at retirement, and the mask gives the strobes of the line's beat.
  reg  [EBITS-1:0]    put [0:3];
  wire [545*LINES-1:0] entries;

  generate
    for (g = 0; g < LINES; g = g + 1) begin : g_entry
      localparam BANK = g / BANK_LINES;
      localparam SLOT = g % BANK_LINES;

      reg  [544:0] line_r;
      wire         entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (ret_valid_q[BANK] & (put[BANK] == SLOT[EBITS-1:0])),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        line_r <= {ret_fail_q[BANK], ret_mask_q[32*BANK +: 32], ret_data_q[512*BANK +: 512]};
      end

      assign entries[545*g +: 545] = line_r;
    end
  endgenerate

  // AW
  // The AW goes to the write port once every line of the burst is buffered
  // or arrives in this cycle, so the burst's beats never wait for the ROB.
  // avail counts the buffered lines of each bank that no AW has claimed.
  reg [ABITS-1:0] avail [0:3];
  reg [3:0] aw_need;
  reg       lines_soon;

  always @(*) begin
    aw_need = 4'd0;
    for (i = 0; i < 4; i = i + 1) begin
      if (i < aw_e_rob)
        aw_need = aw_need | (4'd1 << (aw_e_bank0 + i[1:0]));
    end
    lines_soon = 1'b1;
    for (i = 0; i < 4; i = i + 1) begin
      if (aw_need[i] & ~ret_valid_q[i] & (avail[i] == {ABITS{1'b0}}))
        lines_soon = 1'b0;
    end
  end

  wire aw_pending = (aw_ptr != put_ptr);
  wire aw_load    = aw_valid & aw_ready;

  assign aw_valid = aw_pending & lines_soon;
  assign aw_addr  = {aw_e_addr, 6'd0};
  assign aw_id    = {2'd0, aw_e_slot};
  assign aw_len   = {6'd0, aw_e_len};
  assign aw_attr  = aw_e_attr;

  // BEAT QUEUE
  // One entry a beat, made once the burst's AW has gone. Two entries let
  // the queue fill from its registered count while the port drains it.
  localparam BEAT = LINES + 1 + 5 + 5 + 6 + 1 + 6;

  reg  [1:0]      gen_beat;
  reg [EBITS-1:0] take [0:3];
  reg  [1:0]      beats;
  reg [BEAT-1:0]  beat_head;
  reg [BEAT-1:0]  beat_next;

  // A burst's first beat may be queued in the cycle that its AW goes, since
  // its lines are then buffered or arrive in that cycle, and the queue is
  // read no earlier than the next.
  wire       gen        = ((w_ptr != aw_ptr) | aw_load) & (beats != 2'd2);
  wire       gen_end    = (gen_beat == w_e_len);
  wire [1:0] gen_bank   = w_e_bank0 + gen_beat;
  wire       gen_rob    = ({1'b0, gen_beat} < w_e_rob);
  wire [4:0] gen_lo     = (gen_beat == 2'd0) ? w_e_lo : 5'd0;
  wire [4:0] gen_hi     = (gen_end & w_e_last) ? w_e_hi : 5'd31;
  wire [5:0] gen_pad    = ({1'b0, gen_beat} == w_e_rob - 3'd1) ? w_e_pad : 6'd32;

  reg [LINES-1:0] gen_select;

  always @(*) begin
    gen_select = {LINES{1'b0}};
    for (i = 0; i < LINES; i = i + 1) begin
      if (gen_rob & ({30'd0, gen_bank} == i / BANK_LINES) &
          ({{(32 - EBITS){1'b0}}, take[i / BANK_LINES]} == i % BANK_LINES))
        gen_select[i] = 1'b1;
    end
  end

  wire [BEAT-1:0] gen_entry = {w_e_slot, gen_end, gen_pad, gen_hi, gen_lo, gen_rob, gen_select};

  wire pop        = (beats != 2'd0) & w_ready;
  wire head_load  = (gen & ((beats == 2'd0) | ((beats == 2'd1) & pop))) | (pop & (beats == 2'd2));
  wire next_load  = gen & ~((beats == 2'd0) | ((beats == 2'd1) & pop));

  wire beat_head_clk;
  wire beat_next_clk;

  clock_gate u_beat_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_head_clk)
  );

  always @(posedge beat_head_clk) begin
    beat_head <= (beats == 2'd2) ? beat_next : gen_entry;
  end

  clock_gate u_beat_next_gate (
    .clk         (clk),
    .enable      (next_load | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_next_clk)
  );

  always @(posedge beat_next_clk) begin
    beat_next <= gen_entry;
  end

  // W BEAT
  wire [LINES-1:0] head_select = beat_head[LINES-1:0];
  wire             head_rob    = beat_head[LINES];
  wire [4:0]       head_lo     = beat_head[LINES + 5 -: 5];
  wire [4:0]       head_hi     = beat_head[LINES + 10 -: 5];
  wire [5:0]       head_pad    = beat_head[LINES + 16 -: 6];
  wire             head_last   = beat_head[LINES + 17];
  wire [5:0]       head_slot   = beat_head[LINES + 23 -: 6];

  reg [544:0] line;

  always @(*) begin
    line = 545'd0;
    for (i = 0; i < LINES; i = i + 1) begin
      if (head_select[i])
        line = line | entries[545*i +: 545];
    end
  end

  // A beat with a ROB line takes its strobes from the line's stored mask. A
  // beat without one (padding past the last data line) writes the range
  // ends that the burst carries. A line with a failed read writes nothing.
  wire        line_bad   = line[544];
  wire [31:0] line_mask  = line[543:512];
  wire [31:0] range_mask = ({32{1'b1}} << head_lo) & ({32{1'b1}} >> (5'd31 - head_hi));
  wire [31:0] keep_mask  = head_pad[5] ? {32{1'b1}} : ~({32{1'b1}} << head_pad[4:0]);
  wire [31:0] hw_strobe  = line_bad ? 32'd0 : head_rob ? line_mask : range_mask;

  reg [511:0] beat_data;
  reg [63:0]  beat_strb;

  always @(*) begin
    for (i = 0; i < 32; i = i + 1) begin
      beat_data[16*i +: 16] = keep_mask[i] ? line[16*i +: 16] : 16'd0;
      beat_strb[2*i +: 2]   = {2{hw_strobe[i]}};
    end
  end

  assign w_valid = (beats != 2'd0);
  assign w_data  = beat_data;
  assign w_strb  = beat_strb;
  assign w_last  = head_last;

  // POINTERS AND COUNTS
  // Only the beat queue moves with the fabric's ready; credits and events
  // follow from registered pops.
  reg [3:0] pop_bank;

  always @(*) begin
    pop_bank = 4'd0;
    for (i = 0; i < LINES; i = i + 1) begin
      if (head_select[i])
        pop_bank[i / BANK_LINES] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst)
      beats <= 2'd0;
    else
      beats <= beats + {1'b0, gen} - {1'b0, pop};
  end

  always @(posedge clk) begin
    if (rst) begin
      line_credit <= 4'd0;
      fail_valid  <= 1'b0;
    end else begin
      line_credit <= pop ? pop_bank : 4'd0;
      fail_valid  <= pop & head_rob & line_bad;
    end
  end

  wire fail_clk;

  clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (pop | rst),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always @(posedge fail_clk) begin
    fail_slot <= head_slot;
  end

  always @(posedge clk) begin
    if (rst) begin
      put_ptr   <= {(BITS + 1){1'b0}};
      aw_ptr    <= {(BITS + 1){1'b0}};
      w_ptr     <= {(BITS + 1){1'b0}};
      gen_beat  <= 2'd0;
      wb_credit <= 1'b0;
      for (i = 0; i < 4; i = i + 1) begin
        put[i]   <= {EBITS{1'b0}};
        take[i]  <= {EBITS{1'b0}};
        avail[i] <= {ABITS{1'b0}};
      end
    end else begin
      if (wb_valid)
        put_ptr <= put_ptr + 1'b1;
      if (aw_load)
        aw_ptr <= aw_ptr + 1'b1;
      if (gen & gen_end)
        w_ptr <= w_ptr + 1'b1;
      if (gen)
        gen_beat <= gen_end ? 2'd0 : gen_beat + 2'd1;
      wb_credit <= gen & gen_end;
      for (i = 0; i < 4; i = i + 1) begin
        if (ret_valid_q[i])
          put[i] <= (put[i] == LAST_ENTRY) ? {EBITS{1'b0}} : put[i] + 1'b1;
        if (gen & gen_rob & (gen_bank == i[1:0]))
          take[i] <= (take[i] == LAST_ENTRY) ? {EBITS{1'b0}} : take[i] + 1'b1;
        avail[i] <= avail[i] + {{(ABITS - 1){1'b0}}, ret_valid_q[i]} -
                    {{(ABITS - 1){1'b0}}, aw_load & aw_need[i]};
      end
    end
  end

  // EVENTS
  always @(posedge clk) begin
    if (rst) begin
      ctx_done_valid <= 1'b0;
      write_valid    <= 1'b0;
    end else begin
      ctx_done_valid <= aw_load & aw_e_last;
      write_valid    <= aw_load;
    end
  end

  wire done_clk;

  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (aw_load | rst),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always @(posedge done_clk) begin
    ctx_done_ctx <= {{(4 - CB){1'b0}}, aw_e_ctx};
    write_slot   <= aw_e_slot;
  end

endmodule
