// Completion tracker: in-order retirement of each context's lines.
module retire #(
  parameter NUM_STREAMS = 2,
  parameter LINE_DEPTH  = 3,       // line buffer entries per bank in wr_master, at two contexts
  parameter READ_DEPTH  = 4,       // queued retire reads per bank
  parameter BURST_DEPTH = 8,       // burst queue entries in wr_master, at two contexts
  parameter FREE_DEPTH  = 4        // groups waiting to go back to the allocator at two contexts, a power of two
) (
  input  wire                      clk,
  input  wire                      rst,
  input  wire                      scan_en,
  input  wire                      group_valid,
  input  wire [3:0]                group_ctx,
  input  wire [7:0]                group_row,

  // Retire walkers of the contexts
  input  wire [NUM_STREAMS*42-1:0] rw_addr,
  input  wire [NUM_STREAMS*3-1:0]  rw_left,
  input  wire [NUM_STREAMS*3-1:0]  rw_data_left,
  input  wire [NUM_STREAMS-1:0]    rw_first,
  input  wire [NUM_STREAMS*2-1:0]  rw_pos,
  input  wire [NUM_STREAMS*5-1:0]  rw_start_hw,
  input  wire [NUM_STREAMS*5-1:0]  rw_end_hw,
  input  wire [NUM_STREAMS*6-1:0]  rw_pad_hw,
  input  wire [NUM_STREAMS*6-1:0]  rw_slot,
  input  wire [NUM_STREAMS*11-1:0] rw_attr,
  output wire                      adv_valid,
  output wire [3:0]                adv_ctx,
  output wire [2:0]                adv_lines,

  // ROB ready queries and retire reads
  output reg  [31:0]               rdy_query_row,
  output wire [31:0]               rdy_query_next,   // next value of rdy_query_row
  output wire                      rdy_query_load,   // load of rdy_query_row, without reset
  input  wire [3:0]                rdy_query_hit,
  output wire [3:0]                ret_valid,
  output wire [31:0]               ret_row,
  output wire [15:0]               ret_ctx,
  input  wire [3:0]                ret_ready,

  // Groups
  output reg                       free_valid,
  output reg  [7:0]                free_row,
  output reg  [3:0]                free_ctx,

  // Bursts to the write master
  output reg                       wb_valid,
  output reg  [41:0]               wb_addr,
  output reg  [1:0]                wb_len,
  output reg  [5:0]                wb_slot,
  output reg  [3:0]                wb_ctx,
  output reg                       wb_ctx_last,
  output reg  [2:0]                wb_rob_lines,
  output reg  [1:0]                wb_bank0,
  output reg  [4:0]                wb_lo_hw,
  output reg  [4:0]                wb_hi_hw,
  output reg  [5:0]                wb_pad_hw,
  output reg  [10:0]               wb_attr,
  input  wire                      wb_credit,
  input  wire [3:0]                line_credit
);

  localparam NS = NUM_STREAMS;
  localparam CB = (NS > 8) ? 4 : (NS > 4) ? 3 : (NS > 2) ? 2 : 1;   // bits of a context number

  // Write side sizes, derived as in wr_master. A line buffer entry comes back six
  // cycles after its W beat at the earliest, and about nine with the ROB's retire
  // parts. A context's lines go round the banks, so k contexts put at most
  // (9 + 3k) / 4 lines of one bank into nine W beats: three at two contexts, five at
  // four. From three contexts on each bank therefore takes two entries more, and the
  // burst and free queues, which hold the released lines on their way to W, are
  // doubled with them.
  localparam BANK_LINES = (NS > 2) ? LINE_DEPTH + 2 : LINE_DEPTH;
  localparam BURSTS     = (NS > 2) ? 2 * BURST_DEPTH : BURST_DEPTH;
  localparam GROUPS     = (NS > 2) ? 2 * FREE_DEPTH : FREE_DEPTH;
  localparam BURST_BITS = $clog2(BURSTS + 1);

  // Group cap per context, as line_alloc computes it
  localparam FAIR_SHARE = (256 + NS - 1) / NS;
  localparam GROUP_CAP  = (FAIR_SHARE > 64) ? FAIR_SHARE : 64;
  localparam RING_BITS  = (GROUP_CAP > 64) ? 7 : 6;
  localparam RING_DEPTH = 1 << RING_BITS;

  integer i;
  integer j;
  genvar  g;

  // CONTEXT GROUP HEADS
  wire [8*NS-1:0] head_row;
  wire [8*NS-1:0] next_row;
  wire [NS-1:0]   head_valid;
  wire [NS-1:0]   next_valid;

  // Poll pipeline, stage 1 (queries out, hits back next cycle)
  reg        p1_valid;
  reg  [CB-1:0] p1_ctx;
  reg  [2:0] p1_lines;       // candidate lines
  reg  [3:0] p1_rob;         // candidate line j holds data
  reg  [7:0] p1_bank;
  reg  [31:0] p1_row;
  reg  [1:0] p1_pos;
  reg  [2:0] p1_left;
  reg  [2:0] p1_data_left;
  reg        p1_first;
  reg  [41:0] p1_addr;

  // Poll pipeline, stage 2 (hits in, release decided)
  reg        p2_valid;
  reg  [CB-1:0] p2_ctx;
  reg  [2:0] p2_lines;
  reg  [3:0] p2_rob;
  reg  [7:0] p2_bank;
  reg  [31:0] p2_row;
  reg  [1:0] p2_pos;
  reg  [2:0] p2_left;
  reg  [2:0] p2_data_left;
  reg        p2_first;
  reg  [41:0] p2_addr;

  // CREDITS
  reg  [2:0] bank_credit [0:3];
  reg  [BURST_BITS-1:0] burst_credit;

  // FREE QUEUE
  reg  [3:0] free_fill;

  // POLL SELECTION
  // A context sits out while a poll of its own is selected or querying. The
  // release advances its retire walker at once, so a poll can follow every
  // three cycles.
  reg          s0_valid;
  reg  [CB-1:0] s0_ctx;
  reg [NS-1:0] eligible;

  always @(*) begin
    for (i = 0; i < NS; i = i + 1) begin
      eligible[i] = (rw_left[3*i +: 3] != 3'd0) &
                    ((rw_data_left[3*i +: 3] == 3'd0) | head_valid[i]) &
                    ~(s0_valid & (s0_ctx == i[CB-1:0])) &
                    ~(p1_valid & (p1_ctx == i[CB-1:0]));
    end
  end

  reg [CB-1:0] last_winner;
  reg       found;
  reg [CB-1:0] winner;

  always @(*) begin : round_robin
    integer step;
    reg [31:0] index;
    found  = 1'b0;
    winner = {CB{1'b0}};
    for (step = NS; step >= 1; step = step - 1) begin
      index = ({{(32 - CB){1'b0}}, last_winner} + step) % NS;
      if (eligible[index]) begin
        found  = 1'b1;
        winner = index[CB-1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      s0_valid    <= 1'b0;
      last_winner <= {CB{1'b0}};
    end else begin
      s0_valid <= found;
      if (found)
        last_winner <= winner;
    end
  end

  wire s0_clk;

  clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (found | rst),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always @(posedge s0_clk) begin
    s0_ctx <= winner;
  end

  // CANDIDATE LINES OF THE SELECTED CONTEXT
  wire [41:0] win_addr      = rw_addr[42*s0_ctx +: 42];
  wire [2:0]  win_left      = rw_left[3*s0_ctx +: 3];
  wire [2:0]  win_data_left = rw_data_left[3*s0_ctx +: 3];
  wire [1:0]  win_pos       = rw_pos[2*s0_ctx +: 2];
  wire [7:0]  win_head      = head_row[8*s0_ctx +: 8];
  wire [7:0]  win_next      = next_row[8*s0_ctx +: 8];
  wire        win_head_ok   = head_valid[s0_ctx];
  wire        win_next_ok   = next_valid[s0_ctx];
  wire [3:0]  win_ctx       = {{(4 - CB){1'b0}}, s0_ctx};

  // Lines to the 4 KB boundary, capped at four
  wire [2:0]  page_cap = (&win_addr[5:2]) ? {1'b0, ~win_addr[1:0]} + 3'd1 : 3'd4;

  reg [2:0]  cand_lines;
  reg [3:0]  cand_rob;
  reg [7:0]  cand_bank;
  reg [31:0] cand_row;
  reg        cand_stop;

  always @(*) begin : candidates
    reg [2:0] line_pos;
    reg [1:0] bank;
    reg       rob_line;
    reg       in_next;
    cand_lines    = 3'd0;
    cand_rob      = 4'd0;
    cand_bank     = 8'd0;
    cand_row      = 32'd0;
    cand_stop     = 1'b0;
    for (j = 0; j < 4; j = j + 1) begin
      line_pos = {1'b0, win_pos} + j[2:0];
      bank     = win_ctx[1:0] + line_pos[1:0];
      rob_line = (j < win_data_left);
      in_next  = line_pos[2];
      cand_bank[2*j +: 2] = bank;
      if (j >= win_left || j >= page_cap)
        cand_stop = 1'b1;
      // The selection saw the context before its last release, which may
      // have passed the head group.
      if (rob_line & ~in_next & ~win_head_ok)
        cand_stop = 1'b1;
      if (rob_line & in_next & ~win_next_ok)
        cand_stop = 1'b1;
      if (!cand_stop) begin
        cand_lines = cand_lines + 3'd1;
        if (rob_line) begin
          cand_rob[j]     = 1'b1;
          // The four banks differ, so the row is shifted into place. Verilator
          // misreads a variable part-select on the left once Yosys flattens it.
          cand_row = cand_row | ({24'd0, in_next ? win_next : win_head} << (8 * bank));
        end
      end
    end
  end

  wire poll = s0_valid & (cand_lines != 3'd0);

  always @(posedge clk) begin
    if (rst)
      p1_valid <= 1'b0;
    else
      p1_valid <= poll;
  end

  wire p1_clk;

  clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (poll | rst),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always @(posedge p1_clk) begin
    p1_ctx       <= s0_ctx;
    p1_lines     <= cand_lines;
    p1_rob       <= cand_rob;
    p1_bank      <= cand_bank;
    p1_row       <= cand_row;
    p1_pos       <= win_pos;
    p1_left      <= win_left;
    p1_data_left <= win_data_left;
    p1_first     <= rw_first[s0_ctx];
    p1_addr      <= win_addr;
  end

  always @(posedge p1_clk) begin
    rdy_query_row <= cand_row;
  end

  // The ROB keeps local copies of the query row, which must load exactly
  // when the register above does. Their clock gates add the reset.
  assign rdy_query_next = cand_row;
  assign rdy_query_load = poll;

  always @(posedge clk) begin
    if (rst)
      p2_valid <= 1'b0;
    else
      p2_valid <= p1_valid;
  end

  wire p2_clk;

  clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always @(posedge p2_clk) begin
    p2_ctx       <= p1_ctx;
    p2_lines     <= p1_lines;
    p2_rob       <= p1_rob;
    p2_bank      <= p1_bank;
    p2_row       <= p1_row;
    p2_pos       <= p1_pos;
    p2_left      <= p1_left;
    p2_data_left <= p1_data_left;
    p2_first     <= p1_first;
    p2_addr      <= p1_addr;
  end

  // RELEASE
  // A release needs room in the retire read queues only. The line buffer
  // entry is taken later, at the grant, which keeps the credit loop short
  // enough for one line a cycle with three entries a bank.
  reg [3:0] bank_room;
  wire [2:0] read_fill [0:3];

  always @(*) begin
    for (i = 0; i < 4; i = i + 1)
      bank_room[i] = (read_fill[i] < READ_DEPTH);
  end

  // The burst is the longest run of candidate lines that are ready. Lines
  // without data (padding) are always ready.
  reg [2:0] rel_lines;
  reg [2:0] rel_rob;
  reg       rel_stop;

  always @(*) begin
    rel_lines = 3'd0;
    rel_rob   = 3'd0;
    rel_stop  = 1'b0;
    for (j = 0; j < 4; j = j + 1) begin
      if (j >= p2_lines)
        rel_stop = 1'b1;
      if (p2_rob[j] & ~(rdy_query_hit[p2_bank[2*j +: 2]] & bank_room[p2_bank[2*j +: 2]]))
        rel_stop = 1'b1;
      if (!rel_stop) begin
        rel_lines = rel_lines + 3'd1;
        if (p2_rob[j])
          rel_rob = rel_rob + 3'd1;
      end
    end
  end

  // Write master room and free queue room are checked here, where they are
  // exact.
  wire release_burst = p2_valid & (rel_lines != 3'd0) & (burst_credit != {BURST_BITS{1'b0}}) &
                       (free_fill <= GROUPS - 2);

  // Groups passed by this release. The data lines of a context fill its
  // groups from p2_pos on, so the head group is done when they reach its end
  // or when the data ends.
  wire [2:0] rob_end     = {1'b0, p2_pos} + rel_rob;
  wire       data_ends   = (rel_rob != 3'd0) & (rel_rob == p2_data_left);
  wire       head_passed = (rel_rob != 3'd0) & (rob_end[2] | data_ends);
  wire       next_passed = data_ends & rob_end[2] & (rob_end[1:0] != 2'd0);

  // Per-line kinds for the write master
  reg [3:0] rel_bank_use;

  always @(*) begin
    rel_bank_use = 4'd0;
    for (j = 0; j < 4; j = j + 1) begin
      if (j < rel_rob)
        rel_bank_use = rel_bank_use | (4'd1 << p2_bank[2*j +: 2]);
    end
  end

  assign adv_valid = release_burst;
  assign adv_ctx   = {{(4 - CB){1'b0}}, p2_ctx};
  assign adv_lines = rel_lines;

  always @(posedge clk) begin
    if (rst)
      wb_valid <= 1'b0;
    else
      wb_valid <= release_burst;
  end

  wire rel_clk;

  clock_gate u_rel_gate (
    .clk         (clk),
    .enable      (release_burst | rst),
    .test_enable (scan_en),
    .gated_clk   (rel_clk)
  );

  always @(posedge rel_clk) begin
    wb_addr     <= p2_addr;
    wb_len      <= rel_lines[1:0] - 2'd1;
    wb_slot     <= rw_slot[6*p2_ctx +: 6];
    wb_ctx      <= {{(4 - CB){1'b0}}, p2_ctx};
    wb_ctx_last <= (rel_lines == p2_left);
    wb_rob_lines <= rel_rob;
    wb_bank0     <= p2_bank[1:0];
    wb_lo_hw     <= p2_first ? rw_start_hw[5*p2_ctx +: 5] : 5'd0;
    wb_hi_hw     <= rw_end_hw[5*p2_ctx +: 5];
    wb_pad_hw    <= data_ends ? rw_pad_hw[6*p2_ctx +: 6] : 6'd32;
    wb_attr      <= rw_attr[11*p2_ctx +: 11];
  end

  // CREDITS UPDATE
  wire [3:0] ret_grant = ret_valid & ret_ready;

  always @(posedge clk) begin
    if (rst) begin
      for (i = 0; i < 4; i = i + 1)
        bank_credit[i] <= BANK_LINES;
      burst_credit <= BURSTS;
    end else begin
      for (i = 0; i < 4; i = i + 1)
        bank_credit[i] <= bank_credit[i] + {2'd0, line_credit[i]} - {2'd0, ret_grant[i]};
      burst_credit <= burst_credit + {{(BURST_BITS - 1){1'b0}}, wb_credit} -
                      {{(BURST_BITS - 1){1'b0}}, release_burst};
    end
  end

  // RETIRE READ QUEUES
  // One queue per bank in release order. A read is offered only while the
  // bank's line buffer has a free entry.
  wire [3:0] ret_push;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_ret_queue
      reg [CB+7:0] entry [0:READ_DEPTH-1];
      reg [2:0]  fill;
      reg [7:0]  push_row;
      reg [CB-1:0] push_ctx;
      integer    e;

      assign ret_push[g] = release_burst & rel_bank_use[g];

      always @(*) begin
        push_row = p2_row[8*g +: 8];
        push_ctx = p2_ctx;
      end

      wire [2:0] place = fill - {2'd0, ret_grant[g]};

      always @(posedge clk) begin
        if (rst)
          fill <= 3'd0;
        else
          fill <= fill + {2'd0, ret_push[g]} - {2'd0, ret_grant[g]};
      end

      wire queue_clk;

      clock_gate u_ret_gate (
        .clk         (clk),
        .enable      (ret_push[g] | ret_grant[g] | rst),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
      );

      always @(posedge queue_clk) begin
        for (e = 0; e < READ_DEPTH; e = e + 1) begin
          if (ret_push[g] & (place == e[2:0]))
            entry[e] <= {push_ctx, push_row};
          else if (ret_grant[g] & (e < READ_DEPTH - 1))
            entry[e] <= entry[(e + 1) % READ_DEPTH];
        end
      end

      assign ret_valid[g]      = (fill != 3'd0) & (bank_credit[g] != 3'd0);
      assign ret_row[8*g +: 8] = entry[0][7:0];
      assign ret_ctx[4*g +: 4] = {{(4 - CB){1'b0}}, entry[0][CB+7:8]};
      assign read_fill[g]      = fill;
    end
  endgenerate

  // FREE QUEUE
  // A passed group goes back to the allocator once every retire read queued
  // up to its release has been granted, so its rows are closed first. The
  // queue is a ring; a release writes the head group and then the next.
  localparam FB = $clog2(GROUPS);

  wire        push_head = release_burst & head_passed;
  wire        push_next = release_burst & next_passed;
  wire [7:0]  head_now  = head_row[8*p2_ctx +: 8];
  wire [7:0]  next_now  = next_row[8*p2_ctx +: 8];

  // Grants are counted a cycle late, from a flop, to keep the ROB's ready
  // out of this logic. A grant in the release cycle is in read_fill and
  // is taken off in the next cycle.
  reg  [3:0]  grant_seen;
  reg  [11:0] snap_wait;

  always @(posedge clk) begin
    if (rst)
      grant_seen <= 4'd0;
    else
      grant_seen <= ret_grant;
  end

  always @(*) begin
    for (i = 0; i < 4; i = i + 1)
      snap_wait[3*i +: 3] = read_fill[i] + {2'd0, ret_push[i]};
  end

  reg  [FB:0]             free_write;
  reg  [FB:0]             free_read;
  wire [8*GROUPS-1:0]     free_rows;
  wire [CB*GROUPS-1:0]    free_ctxs;
  wire [GROUPS-1:0]       free_owed;      // grants still owed

  wire [FB-1:0] write_at   = free_write[FB-1:0];
  wire [FB-1:0] write_next = write_at + 1'b1;
  wire [FB-1:0] read_at    = free_read[FB-1:0];
  wire          free_ready = (free_fill != 4'd0) & ~free_owed[read_at];

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_free
      reg  [7:0]    row_r;
      reg  [CB-1:0] ctx_r;
      reg  [11:0]   wait_r;
      reg  [11:0]   waited;

      wire put_head = push_head & (write_at == g);
      wire put_next = push_next & (write_next == g);
      wire put_clk;
      wire wait_clk;

      always @(*) begin
        for (j = 0; j < 4; j = j + 1)
          waited[3*j +: 3] = wait_r[3*j +: 3] - {2'd0, grant_seen[j] & (wait_r[3*j +: 3] != 3'd0)};
      end

      clock_gate u_put_gate (
        .clk         (clk),
        .enable      (put_head | put_next | rst),
        .test_enable (scan_en),
        .gated_clk   (put_clk)
      );

      always @(posedge put_clk) begin
        row_r <= put_head ? head_now : next_now;
        ctx_r <= p2_ctx;
      end

      clock_gate u_wait_gate (
        .clk         (clk),
        .enable      (put_head | put_next | (|grant_seen) | rst),
        .test_enable (scan_en),
        .gated_clk   (wait_clk)
      );

      always @(posedge wait_clk) begin
        wait_r <= (put_head | put_next) ? snap_wait : waited;
      end

      assign free_rows[8*g +: 8]   = row_r;
      assign free_ctxs[CB*g +: CB] = ctx_r;
      assign free_owed[g]          = (wait_r != 12'd0);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      free_fill  <= 4'd0;
      free_write <= {(FB + 1){1'b0}};
      free_read  <= {(FB + 1){1'b0}};
      free_valid <= 1'b0;
    end else begin
      free_fill  <= free_fill + {3'd0, push_head} + {3'd0, push_next} - {3'd0, free_ready};
      free_write <= free_write + {{FB{1'b0}}, push_head} + {{FB{1'b0}}, push_next};
      free_read  <= free_read + {{FB{1'b0}}, free_ready};
      free_valid <= free_ready;
    end
  end

  wire free_clk;

  clock_gate u_free_gate (
    .clk         (clk),
    .enable      (free_ready | rst),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always @(posedge free_clk) begin
    free_row <= free_rows[8*read_at +: 8];
    free_ctx <= {{(4 - CB){1'b0}}, free_ctxs[CB*read_at +: CB]};
  end

  // GROUP LISTS
  // Each context keeps its groups in allocation order in a ring that covers
  // the groups that allocation lets it hold, with copies of the head and the
  // next group in registers. A group is written to the ring whatever a
  // release does in that cycle, so the late release reaches only the two
  // copies.
  //
  // The list runs on from one piece to the next, because the next piece
  // allocates while this one retires. The end of a piece's data therefore
  // moves the head past every group that the piece used. When that is two
  // groups, the second move follows in the next cycle, before the retire
  // walker can take the next piece.
  generate
    for (g = 0; g < NS; g = g + 1) begin : g_groups
      reg  [7:0]           head_r;
      reg  [7:0]           next_r;
      reg  [RING_BITS:0]   held_r;       // groups from the head on
      reg  [RING_BITS-1:0] write_r;
      reg  [RING_BITS-1:0] read_r;       // place of the head in the ring
      reg                  move_again;

      wire ctx_group   = group_valid & (group_ctx == g);
      wire ctx_release = release_burst & (p2_ctx == g);
      wire ctx_move    = (ctx_release & head_passed) | move_again;

      // The new group's place once a move in the same cycle has shifted the list
      wire [RING_BITS:0] place = held_r - {{RING_BITS{1'b0}}, ctx_move};
      wire [7:0] ring_out;
      wire       list_clk;

      always @(posedge clk) begin
        if (rst)
          move_again <= 1'b0;
        else
          move_again <= ctx_release & next_passed;
      end

      clock_gate u_list_gate (
        .clk         (clk),
        .enable      (ctx_group | ctx_move | rst),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
      );

      always @(posedge list_clk) begin
        if (rst) begin
          held_r  <= {(RING_BITS + 1){1'b0}};
          write_r <= {RING_BITS{1'b0}};
          read_r  <= {RING_BITS{1'b0}};
        end else begin
          held_r <= held_r + {{RING_BITS{1'b0}}, ctx_group} - {{RING_BITS{1'b0}}, ctx_move};
          if (ctx_group)
            write_r <= write_r + 1'b1;
          if (ctx_move)
            read_r <= read_r + 1'b1;
          if (ctx_group & (place == {(RING_BITS + 1){1'b0}}))
            head_r <= group_row;
          else if (ctx_move)
            head_r <= next_r;
          if (ctx_group & (place == {{RING_BITS{1'b0}}, 1'b1}))
            next_r <= group_row;
          else if (ctx_move)
            next_r <= ring_out;
        end
      end

      wire [8*RING_DEPTH-1:0] ring;
      wire [RING_BITS-1:0]    after_next = read_r + {{(RING_BITS - 2){1'b0}}, 2'd2};
      genvar       e;

      for (e = 0; e < RING_DEPTH; e = e + 1) begin : g_ring
        reg  [7:0] entry_r;
        wire       entry_clk;

        clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (ctx_group & (write_r == e)),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry_r <= group_row;
        end

        assign ring[8*e +: 8] = entry_r;
      end

      assign ring_out           = ring[8*after_next +: 8];
      assign head_row[8*g +: 8] = head_r;
      assign next_row[8*g +: 8] = next_r;
      assign head_valid[g]      = (held_r != {(RING_BITS + 1){1'b0}});
      assign next_valid[g]      = (held_r >= {{(RING_BITS - 1){1'b0}}, 2'd2});
    end
  endgenerate

endmodule
