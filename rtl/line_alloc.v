// Line allocator: group free list, per-context cap and allocation of two lines a cycle to the ROB.
module line_alloc #(
  parameter NUM_STREAMS = 2
) (
  input  wire                      clk,
  input  wire                      rst,
  input  wire                      scan_en,

  // Lines from the contexts, two deep, popped by line_ready (a flop)
  input  wire [NUM_STREAMS-1:0]    line_valid,
  input  wire [NUM_STREAMS-1:0]    line_more,
  input  wire [NUM_STREAMS*2-1:0]  line_next_pos,
  output reg  [NUM_STREAMS-1:0]    line_ready,
  input  wire [NUM_STREAMS*32-1:0] line_mask,
  input  wire [NUM_STREAMS*6-1:0]  line_count,
  input  wire [NUM_STREAMS*2-1:0]  line_pos,

  // ROB allocation ports, port 0 for banks 0 and 2 and port 1 for banks 1 and 3
  output wire [1:0]                alloc_valid,
  output wire [19:0]               alloc_line,
  output wire [63:0]               alloc_mask,
  output wire [11:0]               alloc_count,
  input  wire [1:0]                alloc_ready,

  // Events to the contexts and to retire
  output reg  [1:0]                accept_valid,
  output reg  [7:0]                accept_ctx,
  output reg                       group_valid,
  output reg  [3:0]                group_ctx,
  output reg  [7:0]                group_row,

  // Group return from retire
  input  wire                      free_valid,
  input  wire [7:0]                free_row,
  input  wire [3:0]                free_ctx
);

  localparam NS = NUM_STREAMS;
  localparam CB = (NS > 8) ? 4 : (NS > 4) ? 3 : (NS > 2) ? 2 : 1;   // bits of a context number

  // Group cap per context. The contexts together must be able to hold all 256
  // groups, and no context may fall below 64 groups (256 lines), which one
  // context alone needs for full rate at the covered read latency.
  localparam FAIR_SHARE = (256 + NS - 1) / NS;
  localparam GROUP_CAP  = (FAIR_SHARE > 64) ? FAIR_SHARE : 64;
  localparam HELD_BITS  = (GROUP_CAP > 127) ? 8 : 7;                 // holds 0 to GROUP_CAP
  localparam [HELD_BITS-1:0] CAP_COUNT = GROUP_CAP[HELD_BITS-1:0];

  integer i;
  genvar  g;

  // FREE GROUPS
  reg  [255:0] free_map;
  reg          cand_valid;
  reg  [7:0]   cand_row;
  reg  [15:0]  chunk_any;
  reg  [63:0]  chunk_low;     // lowest free group of each chunk, low four bits
  reg          taken;         // a group was taken in the last cycle
  reg  [7:0]   taken_row;
  reg  [CB-1:0] taken_ctx;

  wire      take;
  reg [CB-1:0] take_ctx;

  // The map is updated a cycle after the take, which keeps the grant off the
  // 256 map flops. The chunk step masks the taken group in that cycle.
  wire [255:0] take_bit = taken ? ({255'd0, 1'b1} << taken_row) : 256'd0;
  wire [255:0] free_bit = free_valid ? ({255'd0, 1'b1} << free_row) : 256'd0;

  wire map_clk;

  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (taken | free_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always @(posedge map_clk) begin
    if (rst)
      free_map <= {256{1'b1}};
    else
      free_map <= (free_map & ~take_bit) | free_bit;
  end

  // The lowest free group is found in two registered steps (chunks of 16,
  // then the chunk), so a take hides the candidate for two cycles.
  wire [255:0] scan_map = free_map & ~take_bit;
  reg  [3:0]   low_index [0:15];
  integer      b;

  always @(*) begin
    for (i = 0; i < 16; i = i + 1) begin
      low_index[i] = 4'd0;
      for (b = 15; b >= 0; b = b - 1) begin
        if (scan_map[16*i + b])
          low_index[i] = b[3:0];
      end
    end
  end

  reg [3:0] chunk_pick;
  reg       chunk_found;

  always @(*) begin
    chunk_pick  = 4'd0;
    chunk_found = 1'b0;
    for (i = 15; i >= 0; i = i - 1) begin
      if (chunk_any[i]) begin
        chunk_pick  = i[3:0];
        chunk_found = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      chunk_any  <= 16'd0;
      cand_valid <= 1'b0;
      taken      <= 1'b0;
    end else begin
      for (i = 0; i < 16; i = i + 1) begin
        chunk_any[i]         <= |scan_map[16*i +: 16];
        chunk_low[4*i +: 4]  <= low_index[i];
      end
      taken      <= take;
      cand_valid <= chunk_found & ~take & ~taken;
      cand_row   <= {chunk_pick, chunk_low[4*chunk_pick +: 4]};
    end
  end

  // Loaded every cycle and read only after a take.
  always @(posedge clk) begin
    taken_row <= cand_row;
    taken_ctx <= take_ctx;
  end

  // CONTEXT GROUP STATE
  wire [8*NS-1:0] tail;
  wire [NS-1:0]   below_cap;

  // ARBITRATION
  // Two contexts can win in a cycle, the second after the first in
  // round-robin order. Only one of them may open a group, since the free list
  // offers one candidate. Grants are registered, so a context is popped one
  // cycle after it wins, and it can win again in that cycle with its second
  // line.
  localparam DEPTH = 4;

  reg           sel_valid;
  reg  [CB-1:0] sel_ctx;
  reg  [7:0]    sel_row;
  reg  [1:0]    sel_bank;
  reg           sel2_valid;
  reg  [CB-1:0] sel2_ctx;
  reg  [7:0]    sel2_row;
  reg  [1:0]    sel2_bank;
  reg  [CB-1:0] last_winner;
  reg  [2:0]    queue_fill;

  reg [NS-1:0]   offered;
  reg [NS-1:0]   eligible;
  reg [2*NS-1:0] offer_pos;

  always @(*) begin
    for (i = 0; i < NS; i = i + 1) begin
      if ((sel_valid & (sel_ctx == i[CB-1:0])) | (sel2_valid & (sel2_ctx == i[CB-1:0]))) begin
        offer_pos[2*i +: 2] = line_next_pos[2*i +: 2];
        offered[i]          = line_more[i];
      end else begin
        offer_pos[2*i +: 2] = line_pos[2*i +: 2];
        offered[i]          = line_valid[i];
      end
      eligible[i] = offered[i] & ((offer_pos[2*i +: 2] != 2'd0) | (cand_valid & below_cap[i]));
    end
  end

  // Places left in the queue once the pushes of this cycle are in
  wire [3:0] queue_used = {1'b0, queue_fill} + {3'd0, sel_valid} + {3'd0, sel2_valid};
  wire       room       = (queue_used < DEPTH);
  wire       room2      = (queue_used < DEPTH - 1);

  reg          found;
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

  wire [1:0] win_pos   = offer_pos[2*winner +: 2];
  wire [3:0] win_ctx   = {{(4 - CB){1'b0}}, winner};
  wire       new_group = (win_pos == 2'd0);

  reg [NS-1:0] eligible2;

  always @(*) begin
    for (i = 0; i < NS; i = i + 1)
      eligible2[i] = eligible[i] & (i[CB-1:0] != winner) & ~(new_group & (offer_pos[2*i +: 2] == 2'd0));
  end

  reg          found2;
  reg [CB-1:0] winner2;

  always @(*) begin : round_robin2
    integer step;
    reg [31:0] index;
    found2  = 1'b0;
    winner2 = {CB{1'b0}};
    for (step = NS; step >= 1; step = step - 1) begin
      index = ({{(32 - CB){1'b0}}, winner} + step) % NS;
      if (eligible2[index]) begin
        found2  = 1'b1;
        winner2 = index[CB-1:0];
      end
    end
  end

  wire       grant      = found & room;
  wire       grant2     = grant & found2 & room2;
  wire [1:0] win2_pos   = offer_pos[2*winner2 +: 2];
  wire [3:0] win2_ctx   = {{(4 - CB){1'b0}}, winner2};
  wire       new_group2 = (win2_pos == 2'd0);
  assign take           = (grant & new_group) | (grant2 & new_group2);

  always @(*) begin
    take_ctx = new_group ? winner : winner2;
  end

  always @(posedge clk) begin
    if (rst) begin
      sel_valid   <= 1'b0;
      sel2_valid  <= 1'b0;
      last_winner <= {CB{1'b0}};
    end else begin
      sel_valid  <= grant;
      sel2_valid <= grant2;
      if (grant2)
        last_winner <= winner2;
      else if (grant)
        last_winner <= winner;
    end
  end

  wire sel_clk;
  wire sel2_clk;

  clock_gate u_sel_gate (
    .clk         (clk),
    .enable      (grant | rst),
    .test_enable (scan_en),
    .gated_clk   (sel_clk)
  );

  // A group taken for a context in the last cycle is not in its tail yet.
  always @(posedge sel_clk) begin
    sel_ctx  <= winner;
    if (new_group)
      sel_row <= cand_row;
    else if (taken & (taken_ctx == winner))
      sel_row <= taken_row;
    else
      sel_row <= tail[8*winner +: 8];
    sel_bank <= win_ctx[1:0] + win_pos;
  end

  clock_gate u_sel2_gate (
    .clk         (clk),
    .enable      (grant2 | rst),
    .test_enable (scan_en),
    .gated_clk   (sel2_clk)
  );

  always @(posedge sel2_clk) begin
    sel2_ctx <= winner2;
    if (new_group2)
      sel2_row <= cand_row;
    else if (taken & (taken_ctx == winner2))
      sel2_row <= taken_row;
    else
      sel2_row <= tail[8*winner2 +: 8];
    sel2_bank <= win2_ctx[1:0] + win2_pos;
  end

  always @(posedge clk) begin
    for (i = 0; i < NS; i = i + 1)
      line_ready[i] <= ~rst & ((grant & (winner == i[CB-1:0])) | (grant2 & (winner2 == i[CB-1:0])));
  end

  // Tail and held count per context
  generate
    for (g = 0; g < NS; g = g + 1) begin : g_ctx_state
      reg  [7:0]           tail_r;
      reg  [HELD_BITS-1:0] held_r;

      wire ctx_take  = taken & (taken_ctx == g);
      wire ctx_free  = free_valid & (free_ctx == g);
      wire ctx_clk;

      clock_gate u_ctx_gate (
        .clk         (clk),
        .enable      (ctx_take | ctx_free | rst),
        .test_enable (scan_en),
        .gated_clk   (ctx_clk)
      );

      always @(posedge ctx_clk) begin
        if (rst)
          held_r <= {HELD_BITS{1'b0}};
        else
          held_r <= held_r + {{(HELD_BITS - 1){1'b0}}, ctx_take} - {{(HELD_BITS - 1){1'b0}}, ctx_free};
        if (ctx_take)
          tail_r <= taken_row;
      end

      assign tail[8*g +: 8] = tail_r;
      assign below_cap[g]   = (held_r < CAP_COUNT);
    end
  endgenerate

  // GROUP EVENTS
  always @(posedge clk) begin
    if (rst)
      group_valid <= 1'b0;
    else
      group_valid <= taken;
  end

  wire group_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (taken | rst),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always @(posedge group_clk) begin
    group_ctx <= {{(4 - CB){1'b0}}, taken_ctx};
    group_row <= taken_row;
  end

  // OUTPUT QUEUE
  // Four entries in grant order. The head goes out on the port of its bank,
  // and the entry behind it on the other port when it belongs to another
  // context and its bank is on that port. The ROB takes each port on its own,
  // so the second entry may leave before the head. A context's own lines
  // still leave in order, which is what its count of accepted lines needs.
  localparam QW = CB + 48;

  reg  [QW-1:0] queue [0:DEPTH-1];

  wire [QW-1:0] push_a = {sel_ctx, line_count[6*sel_ctx +: 6], line_mask[32*sel_ctx +: 32], sel_row, sel_bank};
  wire [QW-1:0] push_b = {sel2_ctx, line_count[6*sel2_ctx +: 6], line_mask[32*sel2_ctx +: 32], sel2_row, sel2_bank};

  wire [QW-1:0] head   = queue[0];
  wire [QW-1:0] second = queue[1];
  wire          head_valid   = (queue_fill != 3'd0);
  wire          second_valid = (queue_fill > 3'd1) & (second[QW-1:48] != head[QW-1:48]) & (second[0] != head[0]);
  wire          pop0         = head_valid & alloc_ready[head[0]];
  wire          pop1         = second_valid & alloc_ready[second[0]];

  wire [2:0] kept = queue_fill - {2'd0, pop0} - {2'd0, pop1};

  always @(posedge clk) begin
    if (rst)
      queue_fill <= 3'd0;
    else
      queue_fill <= kept + {2'd0, sel_valid} + {2'd0, sel2_valid};
  end

  wire queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (sel_valid | pop0 | pop1 | rst),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // Entry e takes the one that closes up to it, or a push at the tail.
  integer e;
  reg [QW-1:0] closed [0:DEPTH-1];

  always @(*) begin
    for (e = 0; e < DEPTH; e = e + 1) begin
      if (pop0 & pop1)
        closed[e] = queue[(e + 2) % DEPTH];
      else if (pop0 | (pop1 & (e != 0)))
        closed[e] = queue[(e + 1) % DEPTH];
      else
        closed[e] = queue[e];
    end
  end

  always @(posedge queue_clk) begin
    for (e = 0; e < DEPTH; e = e + 1) begin
      if (sel_valid & ({1'b0, kept} == e[3:0]))
        queue[e] <= push_a;
      else if (sel2_valid & ({1'b0, kept} + 4'd1 == e[3:0]))
        queue[e] <= push_b;
      else
        queue[e] <= closed[e];
    end
  end

  wire [QW-1:0] even = head[0] ? second : head;
  wire [QW-1:0] odd  = head[0] ? head : second;

  assign alloc_valid = head[0] ? {head_valid, second_valid} : {second_valid, head_valid};
  assign alloc_line  = {odd[9:0], even[9:0]};
  assign alloc_mask  = {odd[41:10], even[41:10]};
  assign alloc_count = {odd[47:42], even[47:42]};

  always @(posedge clk) begin
    if (rst)
      accept_valid <= 2'd0;
    else
      accept_valid <= {pop1, pop0};
  end

  wire accept_clk;

  clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (pop0 | pop1 | rst),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always @(posedge accept_clk) begin
    accept_ctx <= {{(4 - CB){1'b0}}, second[QW-1:48], {(4 - CB){1'b0}}, head[QW-1:48]};
  end

  // CHECKS
  always @(negedge clk) begin
    if (!rst) begin
      assert (!(sel2_valid & ~sel_valid));
      assert (!(sel2_valid & (sel2_ctx == sel_ctx)));
      assert (queue_used <= DEPTH);
      assert (!(accept_valid[0] & accept_valid[1] & (accept_ctx[7:4] == accept_ctx[3:0])));
    end
  end

endmodule
