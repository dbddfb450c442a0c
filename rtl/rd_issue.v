// Read issue: AR arbitration, ID allocation and tag write.
module rd_issue #(
  parameter NUM_STREAMS = 2
) (
  input  wire                      clk,
  input  wire                      rst,
  input  wire                      scan_en,

  // Bursts from the contexts, two deep, popped by src_ready (a flop)
  input  wire [NUM_STREAMS-1:0]    src_valid,
  input  wire [NUM_STREAMS-1:0]    src_more,
  input  wire [NUM_STREAMS-1:0]    src_last,
  output reg  [NUM_STREAMS-1:0]    src_ready,
  input  wire [NUM_STREAMS*42-1:0] src_addr,
  input  wire [NUM_STREAMS*35-1:0] src_tag,
  input  wire [NUM_STREAMS*11-1:0] src_attr,

  // Tag store in the return path
  output reg                       tag_wr_valid,
  output wire [7:0]                tag_wr_id,
  output wire [63:0]               tag_wr_data,
  input  wire [1:0]                tag_rd_next,
  input  wire                      id_release_valid,
  input  wire [7:0]                id_release_id,

  // AR towards the read port
  output reg                       ar_valid,
  input  wire                      ar_ready,
  output wire [47:0]               ar_addr,
  output wire [7:0]                ar_id,
  output wire [7:0]                ar_len,
  output reg  [10:0]               ar_attr
);

  localparam NS = NUM_STREAMS;
  localparam CB = (NS > 8) ? 4 : (NS > 4) ? 3 : (NS > 2) ? 2 : 1;   // bits of a context number

  integer i;

  // HOLD QUEUE
  // Two bursts popped from the contexts and waiting for an ID.
  reg  [1:0]  hold_fill;
  reg  [CB+87:0] hold_head;  // {ctx, attr, tag, line address}
  reg  [CB+87:0] hold_next;

  // ID STATE
  // IDs are handed out in rotation within each tag RAM. Bursts come back in
  // roughly the order that they left, so the next ID is nearly always free.
  reg [127:0] free_even;
  reg [127:0] free_odd;
  reg [6:0]   next_even;
  reg [6:0]   next_odd;
  reg         next_even_free;
  reg         next_odd_free;
  reg         last_odd;

  wire even_ok = next_even_free & ~tag_rd_next[0];
  wire odd_ok  = next_odd_free & ~tag_rd_next[1];
  wire use_odd = odd_ok & (~even_ok | ~last_odd);
  wire id_ok   = even_ok | odd_ok;

  wire ar_free   = ~ar_valid | ar_ready;
  wire issue     = (hold_fill != 2'd0) & id_ok & ar_free;
  wire take_even = issue & ~use_odd;
  wire take_odd  = issue & use_odd;

  wire rel_even = id_release_valid & ~id_release_id[0];
  wire rel_odd  = id_release_valid & id_release_id[0];

  wire [127:0] even_next_map = (free_even & ~(take_even ? ({127'd0, 1'b1} << next_even) : 128'd0)) |
                               (rel_even ? ({127'd0, 1'b1} << id_release_id[7:1]) : 128'd0);
  wire [127:0] odd_next_map  = (free_odd & ~(take_odd ? ({127'd0, 1'b1} << next_odd) : 128'd0)) |
                               (rel_odd ? ({127'd0, 1'b1} << id_release_id[7:1]) : 128'd0);

  // A pointer moves on when its ID is taken or still busy.
  wire       even_move  = take_even | ~next_even_free;
  wire       odd_move   = take_odd | ~next_odd_free;
  wire [6:0] even_plus  = next_even + 7'd1;
  wire [6:0] odd_plus   = next_odd + 7'd1;

  // A pointer on a busy ID moves to the next ID that its RAM releases, and
  // steps on while none is released. Stepping alone would take a full RAM's
  // pointer past every busy ID, one a cycle, before it reached the free one.
  wire even_jump = ~next_even_free & rel_even;
  wire odd_jump  = ~next_odd_free & rel_odd;

  wire [6:0] even_step = even_jump ? id_release_id[7:1] : even_plus;
  wire [6:0] odd_step  = odd_jump ? id_release_id[7:1] : odd_plus;

  // A pointer that stays points at a free ID that was not taken.
  wire even_step_free = even_jump | free_even[even_plus] | (rel_even & (id_release_id[7:1] == even_plus));
  wire odd_step_free  = odd_jump | free_odd[odd_plus] | (rel_odd & (id_release_id[7:1] == odd_plus));

  wire map_clk;

  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (issue | id_release_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always @(posedge map_clk) begin
    if (rst) begin
      free_even <= {128{1'b1}};
      free_odd  <= {128{1'b1}};
    end else begin
      free_even <= even_next_map;
      free_odd  <= odd_next_map;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      next_even      <= 7'd0;
      next_odd       <= 7'd0;
      next_even_free <= 1'b1;
      next_odd_free  <= 1'b1;
      last_odd       <= 1'b0;
    end else begin
      if (even_move) begin
        next_even      <= even_step;
        next_even_free <= even_step_free;
      end
      if (odd_move) begin
        next_odd      <= odd_step;
        next_odd_free <= odd_step_free;
      end
      if (issue)
        last_odd <= use_odd;
    end
  end

  // ARBITRATION
  // The grant is registered, so a context is popped in the cycle after it
  // wins. In that cycle it can only win with its second burst.
  reg       sel_valid;
  reg [CB-1:0] sel_ctx;
  reg [CB-1:0] last_winner;

  reg [NS-1:0] eligible;

  always @(*) begin
    for (i = 0; i < NS; i = i + 1)
      eligible[i] = (sel_valid & (sel_ctx == i[CB-1:0])) ? src_more[i] : src_valid[i];
  end

  reg       found;
  reg [CB-1:0] winner;
  reg       last_found;
  reg [CB-1:0] last_pick;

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

  // A context whose allocation walk is through goes first, the lowest-numbered
  // one when several are, but only while at most three contexts have bursts
  // waiting. Round-robin brings equal pieces to their ends together, and each
  // context then needs about 15 cycles to its next AR. With more contexts at
  // work the order is left alone, because reading the finishing contexts one
  // after another later leaves retire polling contexts with no ready line.
  always @(*) begin
    last_found = 1'b0;
    last_pick  = {CB{1'b0}};
    for (i = NS - 1; i >= 0; i = i - 1) begin
      if (eligible[i] && src_last[i]) begin
        last_found = 1'b1;
        last_pick  = i[CB-1:0];
      end
    end
  end

  // Contexts with bursts waiting, at most three
  wire few_sources;

  generate
    if (NS > 3) begin : g_count
      reg few_waiting;

      always @(posedge clk) begin : count
        integer c;
        integer waiting;
        waiting = 0;
        for (c = 0; c < NS; c = c + 1)
          waiting = waiting + {31'd0, src_valid[c]};
        few_waiting <= rst | (waiting <= 3);
      end

      assign few_sources = few_waiting;
    end else begin : g_always
      assign few_sources = 1'b1;
    end
  endgenerate

  wire [CB-1:0] pick = (last_found & few_sources) ? last_pick : winner;

  wire [2:0] hold_after = {1'b0, hold_fill} + {2'd0, sel_valid} - {2'd0, issue};
  wire       grant      = found & (hold_after < 3'd2);

  always @(posedge clk) begin
    if (rst) begin
      sel_valid   <= 1'b0;
      last_winner <= {CB{1'b0}};
    end else begin
      sel_valid <= grant;
      if (grant)
        last_winner <= pick;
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
    sel_ctx <= pick;
  end

  always @(posedge clk) begin
    for (i = 0; i < NS; i = i + 1)
      src_ready[i] <= ~rst & grant & (pick == i[CB-1:0]);
  end

  // HOLD QUEUE UPDATE
  wire [CB+87:0] hold_in = {sel_ctx, src_attr[11*sel_ctx +: 11], src_tag[35*sel_ctx +: 35],
                            src_addr[42*sel_ctx +: 42]};
  wire        hold_push  = sel_valid;
  wire        hold_place = (hold_fill == 2'd2) | ((hold_fill == 2'd1) & ~issue);

  always @(posedge clk) begin
    if (rst)
      hold_fill <= 2'd0;
    else
      hold_fill <= hold_fill + {1'b0, hold_push} - {1'b0, issue};
  end

  wire hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_push | issue | rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    if (hold_push & ~hold_place)
      hold_head <= hold_in;
    else if (issue)
      hold_head <= hold_next;

    if (hold_push & hold_place)
      hold_next <= hold_in;
  end

  // TAG WRITE AND AR
  wire [7:0] issue_id = use_odd ? {next_odd, 1'b1} : {next_even, 1'b0};

  always @(posedge clk) begin
    if (rst)
      tag_wr_valid <= 1'b0;
    else
      tag_wr_valid <= issue;
  end

  always @(posedge clk) begin
    if (rst)
      ar_valid <= 1'b0;
    else if (ar_free)
      ar_valid <= issue;
  end

  wire issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue | rst),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // The tag write and the AR share their registers; the AR holds them
  // until the read port takes it, which is before the next issue.
  reg [7:0]    issued_id;
  reg [34:0]   issued_tag;
  reg [CB-1:0] issued_ctx;
  reg [41:0]   issued_line;

  always @(posedge issue_clk) begin
    issued_id   <= issue_id;
    issued_tag  <= hold_head[76:42];
    issued_ctx  <= hold_head[CB+87:88];
    issued_line <= hold_head[41:0];
    ar_attr     <= hold_head[87:77];
  end

  assign tag_wr_id   = issued_id;
  assign tag_wr_data = {25'd0, issued_tag, {(4 - CB){1'b0}}, issued_ctx};
  assign ar_addr     = {issued_line, 6'd0};
  assign ar_id       = issued_id;
  assign ar_len      = {6'd0, issued_tag[19:18]};

endmodule
