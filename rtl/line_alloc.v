// Line allocator: group free list, per-context cap and allocation to the ROB.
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

  // ROB allocation port
  output wire                      alloc_valid,
  output wire [9:0]                alloc_line,
  output wire [31:0]               alloc_mask,
  output wire [5:0]                alloc_count,
  input  wire                      alloc_ready,

  // Events to the contexts and to retire
  output reg                       accept_valid,
  output reg  [3:0]                accept_ctx,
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
  reg [CB-1:0] winner;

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
    taken_ctx <= winner;
  end

  // CONTEXT GROUP STATE
  wire [8*NS-1:0] tail;
  wire [NS-1:0]   below_cap;

  // ARBITRATION
  // The grant is registered, so a context is popped one cycle after it wins.
  // It can win again in that cycle with its second line.
  reg          sel_valid;
  reg  [CB-1:0] sel_ctx;
  reg  [7:0]   sel_row;
  reg  [1:0]   sel_bank;
  reg  [CB-1:0] last_winner;
  reg  [1:0]   queue_fill;

  reg [NS-1:0]   eligible;
  reg [2*NS-1:0] offer_pos;

  always @(*) begin
    for (i = 0; i < NS; i = i + 1) begin
      if (sel_valid & (sel_ctx == i[CB-1:0])) begin
        offer_pos[2*i +: 2] = line_next_pos[2*i +: 2];
        eligible[i]         = line_more[i];
      end else begin
        offer_pos[2*i +: 2] = line_pos[2*i +: 2];
        eligible[i]         = line_valid[i];
      end
      eligible[i] = eligible[i] & ((offer_pos[2*i +: 2] != 2'd0) | (cand_valid & below_cap[i]));
    end
  end

  wire room = ({1'b0, queue_fill} + {2'd0, sel_valid}) < 3'd3;

  reg       found;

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

  wire       grant     = found & room;
  wire [1:0] win_pos   = offer_pos[2*winner +: 2];
  wire [3:0] win_ctx   = {{(4 - CB){1'b0}}, winner};
  wire       new_group = (win_pos == 2'd0);
  assign take          = grant & new_group;

  always @(posedge clk) begin
    if (rst) begin
      sel_valid   <= 1'b0;
      last_winner <= {CB{1'b0}};
    end else begin
      sel_valid <= grant;
      if (grant)
        last_winner <= winner;
    end
  end

  wire sel_clk;

  clock_gate u_sel_gate (
    .clk         (clk),
    .enable      (grant | rst),
    .test_enable (scan_en),
    .gated_clk   (sel_clk)
  );

  always @(posedge sel_clk) begin
    sel_ctx  <= winner;
    // A group taken for this context in the last cycle is not in tail yet.
    if (new_group)
      sel_row <= cand_row;
    else if (taken & (taken_ctx == winner))
      sel_row <= taken_row;
    else
      sel_row <= tail[8*winner +: 8];
    sel_bank <= win_ctx[1:0] + win_pos;
  end

  always @(posedge clk) begin
    for (i = 0; i < NS; i = i + 1)
      line_ready[i] <= ~rst & grant & (winner == i[CB-1:0]);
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
  // Three entries, so a grant never waits on the ROB's ready of this cycle.
  reg [CB+47:0] queue0;
  reg [CB+47:0] queue1;
  reg [CB+47:0] queue2;

  wire [CB+47:0] queue_in = {sel_ctx, line_count[6*sel_ctx +: 6], line_mask[32*sel_ctx +: 32],
                          sel_row, sel_bank};
  wire        queue_pop  = (queue_fill != 2'd0) & alloc_ready;
  wire        queue_push = sel_valid;
  wire [1:0]  push_place = queue_fill - {1'b0, queue_pop};

  always @(posedge clk) begin
    if (rst)
      queue_fill <= 2'd0;
    else
      queue_fill <= queue_fill + {1'b0, queue_push} - {1'b0, queue_pop};
  end

  wire queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push | queue_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always @(posedge queue_clk) begin
    if (queue_push & (push_place == 2'd0))
      queue0 <= queue_in;
    else if (queue_pop)
      queue0 <= queue1;

    if (queue_push & (push_place == 2'd1))
      queue1 <= queue_in;
    else if (queue_pop)
      queue1 <= queue2;

    if (queue_push & (push_place == 2'd2))
      queue2 <= queue_in;
  end

  assign alloc_valid = (queue_fill != 2'd0);
  assign alloc_line  = queue0[9:0];
  assign alloc_mask  = queue0[41:10];
  assign alloc_count = queue0[47:42];

  always @(posedge clk) begin
    if (rst)
      accept_valid <= 1'b0;
    else
      accept_valid <= queue_pop;
  end

  wire accept_clk;

  clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (queue_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always @(posedge accept_clk) begin
    accept_ctx <= {{(4 - CB){1'b0}}, queue0[CB+47:48]};
  end

endmodule
