// Stream context: source, allocation and retire walkers of one piece.
module stream_ctx #(
  parameter CTX_ID = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // Piece from the descriptor engine, held for the cycle after piece_valid
  input  wire         piece_valid,
  input  wire [3:0]   piece_ctx,
  input  wire [5:0]   piece_slot,
  input  wire [10:0]  piece_attr,
  input  wire [47:0]  piece_src,
  input  wire [47:0]  piece_dst,
  input  wire [41:0]  piece_lines,
  input  wire [41:0]  piece_data_lines,
  input  wire [4:0]   piece_end_hw,
  input  wire [5:0]   piece_pad_hw,
  input  wire         piece_end_in_data,
  input  wire [47:0]  piece_rm1,
  input  wire [15:0]  piece_count0,
  input  wire [15:0]  piece_count1,
  input  wire [15:0]  piece_count2,
  input  wire [47:0]  piece_stride0,
  input  wire [47:0]  piece_stride1,
  input  wire [47:0]  piece_stride2,

  // Source bursts to read issue, two deep, popped by src_ready (a flop)
  output wire         src_valid,
  output wire         src_more,    // a second burst waits behind the first
  input  wire         src_ready,
  output reg  [41:0]  src_addr,
  output reg  [34:0]  src_tag,     // read tag bits 38:4
  output wire [10:0]  attr,
  output wire         walk_done,   // both walkers have finished the piece
  output wire         src_last,    // the allocation walker has finished, few bursts remain

  // Lines to the allocator, two deep, popped by line_ready (a flop)
  output wire         line_valid,
  output wire         line_more,
  input  wire         line_ready,
  output reg  [31:0]  line_mask,
  output reg  [5:0]   line_count,
  output reg  [1:0]   line_pos,
  output reg  [1:0]   line_next_pos, // position of the second line
  input  wire [1:0]   accept_valid,
  input  wire [7:0]   accept_ctx,
  input  wire         group_valid,
  input  wire [3:0]   group_ctx,
  input  wire [7:0]   group_row,

  // Retire walker
  input  wire         adv_valid,
  input  wire [3:0]   adv_ctx,
  input  wire [2:0]   adv_lines,
  output reg  [41:0]  rw_addr,
  output wire [2:0]   rw_left,
  output wire [2:0]   rw_data_left,
  output reg          rw_first,
  output reg  [1:0]   rw_pos,
  output reg  [4:0]   rw_start_hw,
  output reg  [4:0]   rw_end_hw,
  output reg  [5:0]   rw_pad_hw,
  output reg  [5:0]   rw_slot,
  output reg  [10:0]  rw_attr
);

  localparam [3:0] ID = CTX_ID;

  wire start = piece_valid & (piece_ctx == ID);

  reg start_walk;

  always @(posedge clk) begin
    if (rst)
      start_walk <= 1'b0;
    else
      start_walk <= start;
  end

  // PIECE CONSTANTS
  reg  [5:0]  slot;
  reg  [10:0] attr_reg;
  reg  [15:0] count0;
  reg  [15:0] count1;
  reg  [15:0] count2;
  reg  [47:0] stride0;
  reg  [47:0] stride1;
  reg  [47:0] stride2;
  reg  [41:0] rm1_hi;
  reg  [41:0] rm1_hi_next;   // rm1_hi + 1
  reg  [5:0]  rm1_lo;
  reg         rm1_hi_zero;
  reg  [5:0]  dst_lo;
  reg  [4:0]  end_hw;
  reg  [5:0]  pad_hw;
  reg         end_in_data;
  reg         has_data;

  wire const_clk;

  clock_gate u_const_gate (
    .clk         (clk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .gated_clk   (const_clk)
  );

  always @(posedge const_clk) begin
    slot        <= piece_slot;
    attr_reg    <= piece_attr;
    count0      <= piece_count0;
    count1      <= piece_count1;
    count2      <= piece_count2;
    stride0     <= piece_stride0;
    stride1     <= piece_stride1;
    stride2     <= piece_stride2;
    rm1_hi      <= piece_rm1[47:6];
    rm1_hi_next <= piece_rm1[47:6] + 42'd1;
    rm1_lo      <= piece_rm1[5:0];
    rm1_hi_zero <= (piece_rm1[47:6] == 42'd0);
    dst_lo      <= piece_dst[5:0];
    end_hw      <= piece_end_hw;
    pad_hw      <= piece_pad_hw;
    end_in_data <= piece_end_in_data;
    has_data    <= (piece_data_lines != 42'd0);
  end

  assign attr = attr_reg;

  // GROUP WINDOW
  // The source walker sees the context's groups from the one holding its
  // next burst onwards. The allocation walker may run at most 16 lines ahead
  // of that group, which keeps the window at four groups.
  reg  [7:0] window [0:3];
  reg  [2:0] window_count;
  reg  [2:0] burst_line;     // line of the next burst in the window
  reg  [4:0] accepted;       // lines taken by the ROB, counted in the window
  reg  [4:0] emitted;        // lines handed to the line register, same origin

  wire alloc_finished;

  wire group_push  = group_valid & (group_ctx == ID);
  wire [1:0] line_accept = {accept_valid[1] & (accept_ctx[7:4] == ID), accept_valid[0] & (accept_ctx[3:0] == ID)};
  wire window_pop  = burst_line[2] & (window_count != 3'd0) &
                     (accepted >= 5'd4) & (emitted >= 5'd4);

  wire [2:0] push_place = window_count - {2'd0, window_pop};

  wire window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (group_push | window_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  integer slot_index;

  always @(posedge window_clk) begin
    for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
      if (group_push & (push_place == slot_index[2:0]))
        window[slot_index] <= group_row;
      else if (window_pop & (slot_index < 3))
        window[slot_index] <= window[(slot_index + 1) % 4];
    end
  end

  // SOURCE ROWS
  wire        src_row_valid;
  wire [47:0] src_row_addr;
  wire        src_row_take;

  row_walk #(
    .WIDTH (48)
  ) u_src_rows (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (start_walk & has_data),
    .start_addr (piece_src),
    .count0     (count0),
    .count1     (count1),
    .count2     (count2),
    .stride0    (stride0),
    .stride1    (stride1),
    .stride2    (stride2),
    .next       (src_row_take),
    .valid      (src_row_valid),
    .addr       (src_row_addr),
    .last       ()
  );

  // SOURCE BURSTS
  reg         burst_active;
  reg  [41:0] burst_addr;     // source line of the next burst
  reg  [41:0] burst_remain;   // source lines of the row after burst_addr
  reg         burst_first;
  reg  [4:0]  burst_src_hw;   // first halfword of the row in its source line
  reg  [4:0]  burst_end_hw;   // last halfword of the row in its source line
  reg  [4:0]  burst_shift;
  reg  [2:0]  first_tail;     // line step past the row when its first burst ends it
  reg  [2:0]  later_tail;     // same for a later burst
  reg         first_borrow;   // the row starts earlier in its destination line than in its source line
  reg  [5:0]  next_dst_lo;    // first byte of the next row in its destination line

  wire       remain_big = |burst_remain[41:2];
  wire [1:0] remain_cap = (remain_big | (&burst_remain[1:0])) ? 2'd3 : burst_remain[1:0];
  wire [1:0] page_cap   = (&burst_addr[5:2]) ? ~burst_addr[1:0] : 2'd3;
  wire [1:0] beats_m1   = (remain_cap < page_cap) ? remain_cap : page_cap;
  wire       row_end    = ~remain_big & (burst_remain[1:0] == beats_m1);

  wire [4:0] first_hw = burst_first ? burst_src_hw : 5'd0;
  wire [4:0] last_hw  = row_end ? burst_end_hw : 5'd31;

  // Line step to the next burst. At the end of a row it is the line of the
  // next row's first byte, which can repeat the current line. The part past
  // the burst's own lines is worked out when the row loads, since this step
  // feeds burst_line in the same cycle as the burst's length.
  wire [2:0] tail_step = burst_first ? first_tail : later_tail;
  wire       borrow    = burst_first & first_borrow;
  wire [2:0] step_add  = row_end ? tail_step : {2'd0, ~borrow};
  wire [2:0] line_step = {1'b0, beats_m1} + step_add;

  wire [3:0] lines_needed = {2'd0, beats_m1} + {1'b0, burst_line} + 4'd1;
  wire       lines_ready  = alloc_finished | ({1'b0, accepted} > {2'd0, lines_needed});
  wire       burst_ready  = burst_active & (~burst_line[2] | window_pop) & lines_ready;

  reg  [1:0] src_fill;

  wire       out_load  = burst_ready & ((src_fill != 2'd2) | src_ready);
  wire       row_load  = src_row_valid & (~burst_active | (out_load & row_end));
  assign src_row_take  = row_load;

  wire [5:0] row_src_lo = src_row_addr[5:0];
  wire [6:0] row_sum    = {1'b0, row_src_lo} + {1'b0, rm1_lo};
  wire [5:0] row_shift  = next_dst_lo - row_src_lo;
  wire       row_borrow = (next_dst_lo < row_src_lo);

  // The step past a row's end is the carry of its end in the destination
  // less its carry in the source, plus the borrow of the shift when a later
  // burst ends the row. Offsets are even, since bases and strides are whole
  // elements.
  wire [6:0] dst_sum    = {1'b0, next_dst_lo} + {1'b0, rm1_lo} + 7'd1;
  wire [2:0] first_end  = {2'd0, dst_sum[6]} - {2'd0, row_sum[6]};
  wire [2:0] later_end  = first_end + {2'd0, row_borrow};

  // A burst may leave in the cycle of a pop, so it reads the window one
  // group on while burst_line[2] is set.
  wire [7:0]  burst_group = burst_line[2] ? window[1] : window[0];
  wire [7:0]  spill_group = burst_line[2] ? window[2] : window[1];
  wire [9:0]  line0       = {burst_group, burst_line[1:0] + ID[1:0]};
  wire [2:0]  beats       = {1'b0, beats_m1} + 3'd1;

  always @(posedge clk) begin
    if (rst | start)
      burst_active <= 1'b0;
    else if (row_load)
      burst_active <= 1'b1;
    else if (out_load & row_end)
      burst_active <= 1'b0;
  end

  wire burst_clk;

  clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (row_load | out_load | start | rst),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always @(posedge burst_clk) begin
    if (start) begin
      next_dst_lo <= piece_dst[5:0];
    end else if (row_load) begin
      burst_addr   <= src_row_addr[47:6];
      burst_remain <= row_sum[6] ? rm1_hi_next : rm1_hi;
      burst_first  <= 1'b1;
      burst_src_hw <= row_src_lo[5:1];
      burst_end_hw <= row_sum[5:1];
      burst_shift  <= row_shift[5:1];
      first_tail   <= first_end;
      later_tail   <= later_end;
      first_borrow <= row_borrow;
      next_dst_lo  <= dst_sum[5:0];
    end else begin
      burst_addr   <= burst_addr + {39'd0, beats};
      burst_remain <= burst_remain - {39'd0, beats};
      burst_first  <= 1'b0;
    end
  end

  // BURST QUEUE TOWARDS READ ISSUE
  // Two entries, so that read issue can take bursts of this context in
  // consecutive cycles although its pop comes from a flop.
  reg [41:0] spare_addr;
  reg [34:0] spare_tag;

  wire [34:0] burst_tag  = {last_hw, first_hw, burst_shift, beats_m1, spill_group, line0};
  wire        src_pop    = src_ready & (src_fill != 2'd0);
  wire        src_to_head  = out_load & ((src_fill == 2'd0) | ((src_fill == 2'd1) & src_pop));
  wire        src_to_spare = out_load & ~src_to_head;
  wire        src_shift    = src_pop & (src_fill == 2'd2);

  assign src_valid = (src_fill != 2'd0);
  assign src_more  = (src_fill == 2'd2);

  always @(posedge clk) begin
    if (rst | start)
      src_fill <= 2'd0;
    else
      src_fill <= src_fill + {1'b0, out_load} - {1'b0, src_pop};
  end

  wire src_head_clk;
  wire src_spare_clk;

  clock_gate u_src_head_gate (
    .clk         (clk),
    .enable      (src_to_head | src_shift | rst),
    .test_enable (scan_en),
    .gated_clk   (src_head_clk)
  );

  always @(posedge src_head_clk) begin
    if (src_shift) begin
      src_addr <= spare_addr;
      src_tag  <= spare_tag;
    end else begin
      src_addr <= burst_addr;
      src_tag  <= burst_tag;
    end
  end

  clock_gate u_src_spare_gate (
    .clk         (clk),
    .enable      (src_to_spare | rst),
    .test_enable (scan_en),
    .gated_clk   (src_spare_clk)
  );

  always @(posedge src_spare_clk) begin
    spare_addr <= burst_addr;
    spare_tag  <= burst_tag;
  end

  // ALLOCATION ROWS
  // Only the byte offsets matter here, so the walk runs modulo 64.
  wire       alloc_row_valid;
  wire [5:0] alloc_row_addr;
  wire       alloc_row_last;
  wire       alloc_row_take;

  row_walk #(
    .WIDTH (6)
  ) u_alloc_rows (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (start_walk & has_data),
    .start_addr (piece_src[5:0]),
    .count0     (count0),
    .count1     (count1),
    .count2     (count2),
    .stride0    (stride0[5:0]),
    .stride1    (stride1[5:0]),
    .stride2    (stride2[5:0]),
    .next       (alloc_row_take),
    .valid      (alloc_row_valid),
    .addr       (alloc_row_addr),
    .last       (alloc_row_last)
  );

  // ALLOCATION WALKER
  // One segment (a row within a destination line) per cycle. A segment gets
  // one contribution per source line that it touches, one or two.
  reg         seg_active;
  reg  [6:0]  seg_offset;    // source offset minus destination offset, signed
  reg  [41:0] seg_remain;    // destination lines of the row after this one
  reg         seg_remain_zero;
  reg  [5:0]  seg_end_lo;    // last byte of the row in its destination line
  reg  [5:0]  seg_next_lo;   // seg_end_lo + 1, where the next row starts
  reg         seg_last_row;
  reg  [5:0]  seg_count;
  reg         seg_first_line;
  reg  [1:0]  seg_line_pos;
  reg         alloc_done;

  wire [5:0] seg_end    = seg_remain_zero ? seg_end_lo : 6'd63;
  wire [7:0] seg_reach  = {seg_offset[6], seg_offset} + {2'd0, seg_end};
  wire       seg_cross  = ~seg_reach[7] & seg_reach[6];
  wire [5:0] seg_total  = seg_count + 6'd1 + {5'd0, seg_cross};
  wire       row_done   = seg_remain_zero;
  wire       line_done  = ~seg_remain_zero | (seg_next_lo == 6'd0) | seg_last_row;

  // The allocator pops from a flop, so this path stays short.
  reg  [1:0] line_fill;

  wire line_free  = (line_fill != 2'd2) | line_ready;
  wire window_ok  = (emitted < 5'd16);
  wire seg_go     = seg_active & (~line_done | (line_free & window_ok));
  wire emit       = seg_go & line_done;

  wire       seg_load   = alloc_row_valid & (~seg_active | (seg_go & row_done));
  assign alloc_row_take = seg_load;

  wire [5:0] load_pos    = seg_active ? seg_next_lo : dst_lo;
  wire [6:0] load_sum    = {1'b0, load_pos} + {1'b0, rm1_lo};
  wire [6:0] load_offset = {1'b0, alloc_row_addr} - {1'b0, load_pos};

  always @(posedge clk) begin
    if (rst | start)
      seg_active <= 1'b0;
    else if (seg_load)
      seg_active <= 1'b1;
    else if (seg_go & row_done)
      seg_active <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst | start)
      alloc_done <= 1'b0;
    else if (seg_go & row_done & seg_last_row)
      alloc_done <= 1'b1;
  end

  assign src_last = alloc_done;

  wire seg_clk;

  clock_gate u_seg_gate (
    .clk         (clk),
    .enable      (seg_load | seg_go | start | rst),
    .test_enable (scan_en),
    .gated_clk   (seg_clk)
  );

  always @(posedge seg_clk) begin
    if (start) begin
      seg_count      <= 6'd0;
      seg_first_line <= 1'b1;
      seg_line_pos   <= 2'd0;
    end else begin
      if (seg_load) begin
        seg_offset      <= load_offset;
        seg_remain      <= load_sum[6] ? rm1_hi_next : rm1_hi;
        seg_remain_zero <= ~load_sum[6] & rm1_hi_zero;
        seg_end_lo      <= load_sum[5:0];
        seg_next_lo     <= load_sum[5:0] + 6'd1;
        seg_last_row    <= alloc_row_last;
      end else if (seg_go & ~row_done) begin
        seg_offset      <= {1'b0, seg_offset[5:0]};
        seg_remain      <= seg_remain - 42'd1;
        seg_remain_zero <= (seg_remain == 42'd1);
      end

      if (emit) begin
        seg_count      <= 6'd0;
        seg_first_line <= 1'b0;
        seg_line_pos   <= seg_line_pos + 2'd1;
      end else if (seg_go) begin
        seg_count <= seg_total;
      end
    end
  end

  // LINE REGISTER TOWARDS THE ALLOCATOR
  wire [4:0]  mask_lo = seg_first_line ? dst_lo[5:1] : 5'd0;
  wire [4:0]  mask_hi = (row_done & seg_last_row & end_in_data) ? end_hw : 5'd31;
  wire [31:0] mask    = ({32{1'b1}} << mask_lo) & ({32{1'b1}} >> (5'd31 - mask_hi));

  // Two entries, for the same reason as the burst queue.
  reg [31:0] spare_mask;
  reg [5:0]  spare_count;

  wire line_pop      = line_ready & (line_fill != 2'd0);
  wire line_to_head  = emit & ((line_fill == 2'd0) | ((line_fill == 2'd1) & line_pop));
  wire line_to_spare = emit & ~line_to_head;
  wire line_shift    = line_pop & (line_fill == 2'd2);

  assign line_valid = (line_fill != 2'd0);
  assign line_more  = (line_fill == 2'd2);

  always @(posedge clk) begin
    if (rst | start)
      line_fill <= 2'd0;
    else
      line_fill <= line_fill + {1'b0, emit} - {1'b0, line_pop};
  end

  wire line_head_clk;
  wire line_spare_clk;

  clock_gate u_line_head_gate (
    .clk         (clk),
    .enable      (line_to_head | line_shift | rst),
    .test_enable (scan_en),
    .gated_clk   (line_head_clk)
  );

  always @(posedge line_head_clk) begin
    if (line_shift) begin
      line_mask  <= spare_mask;
      line_count <= spare_count;
      line_pos   <= line_next_pos;
    end else begin
      line_mask  <= mask;
      line_count <= seg_total;
      line_pos   <= seg_line_pos;
    end
  end

  clock_gate u_line_spare_gate (
    .clk         (clk),
    .enable      (line_to_spare | rst),
    .test_enable (scan_en),
    .gated_clk   (line_spare_clk)
  );

  always @(posedge line_spare_clk) begin
    spare_mask    <= mask;
    spare_count   <= seg_total;
    line_next_pos <= seg_line_pos;
  end

  // WINDOW COUNTS
  assign alloc_finished = alloc_done & (line_fill == 2'd0) & (accepted == emitted);

  // A pop clears burst_line[2] and a burst in the same cycle steps from
  // the popped origin. The pop stays on the early operand of the add.
  wire burst_step     = out_load;
  wire [2:0] burst_origin = window_pop ? {1'b0, burst_line[1:0]} : burst_line;

  always @(posedge clk) begin
    if (rst | start) begin
      window_count <= 3'd0;
      burst_line   <= 3'd0;
      accepted     <= 5'd0;
      emitted      <= 5'd0;
    end else begin
      window_count <= window_count + {2'd0, group_push} - {2'd0, window_pop};
      burst_line   <= burst_origin + (burst_step ? line_step : 3'd0);
      accepted     <= accepted + {4'd0, line_accept[0]} + {4'd0, line_accept[1]} - (window_pop ? 5'd4 : 5'd0);
      emitted      <= emitted + {4'd0, emit} - (window_pop ? 5'd4 : 5'd0);
    end
  end

  // WALK END
  // The context can take its next piece once both walkers are through,
  // while the retire walker still works on this one. walk_done is formed
  // from flops in a few gates, and the descriptor engine answers it with
  // piece_valid in the next cycle.
  wire src_finished = ~src_row_valid & ~burst_active & (src_fill == 2'd0);
  wire walk_over    = ~has_data | (alloc_finished & src_finished);

  reg walking;

  always @(posedge clk) begin
    if (rst)
      walking <= 1'b0;
    else
      walking <= start | (walking & ~walk_over);
  end

  assign walk_done = walking & walk_over;

  // PENDING PIECE
  // The retire walker takes a piece once every line of the piece before it
  // is released. Until then the new piece's retire values wait here, and
  // the piece constants above hold the rest.
  reg [41:0] pend_addr;
  reg [41:0] pend_lines;
  reg [41:0] pend_data;
  reg        pend_valid;

  wire rw_load = pend_valid & (rw_left == 3'd0);

  always @(posedge clk) begin
    if (rst)
      pend_valid <= 1'b0;
    else
      pend_valid <= start | (pend_valid & ~rw_load);
  end

  wire pend_clk;

  clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always @(posedge pend_clk) begin
    pend_addr  <= piece_dst[47:6];
    pend_lines <= piece_lines;
    pend_data  <= piece_data_lines;
  end

  wire rw_const_clk;

  clock_gate u_rw_const_gate (
    .clk         (clk),
    .enable      (rw_load | rst),
    .test_enable (scan_en),
    .gated_clk   (rw_const_clk)
  );

  always @(posedge rw_const_clk) begin
    rw_slot     <= slot;
    rw_attr     <= attr_reg;
    rw_start_hw <= dst_lo[5:1];
    rw_end_hw   <= end_hw;
    rw_pad_hw   <= pad_hw;
  end

  // RETIRE WALKER
  // Destination lines in address order, for AW addresses and line kinds.
  // A release moves it by one to four lines, which arrive late in the
  // cycle, so only the low three bits add them; the upper bits take a carry
  // or a borrow from values formed ahead.
  reg [41:0] rw_lines;
  reg [41:0] rw_data;

  wire rw_advance = adv_valid & (adv_ctx == ID);

  wire [3:0]  addr_low  = {1'b0, rw_addr[2:0]} + {1'b0, adv_lines};
  wire [38:0] addr_up   = rw_addr[41:3] + 39'd1;
  wire [3:0]  lines_low = {1'b0, rw_lines[2:0]} - {1'b0, adv_lines};
  wire [38:0] lines_dn  = rw_lines[41:3] - 39'd1;
  wire [3:0]  data_low  = {1'b0, rw_data[2:0]} - {1'b0, adv_lines};
  wire [38:0] data_dn   = rw_data[41:3] - 39'd1;
  wire        data_few  = (rw_data[41:3] == 39'd0);

  wire rw_clk;

  clock_gate u_rw_gate (
    .clk         (clk),
    .enable      (rw_load | rw_advance | rst),
    .test_enable (scan_en),
    .gated_clk   (rw_clk)
  );

  always @(posedge rw_clk) begin
    if (rst) begin
      rw_lines <= 42'd0;
      rw_data  <= 42'd0;
    end else if (rw_load) begin
      rw_addr  <= pend_addr;
      rw_lines <= pend_lines;
      rw_data  <= pend_data;
      rw_first <= 1'b1;
      rw_pos   <= 2'd0;
    end else begin
      rw_addr  <= {addr_low[3] ? addr_up : rw_addr[41:3], addr_low[2:0]};
      rw_lines <= {lines_low[3] ? lines_dn : rw_lines[41:3], lines_low[2:0]};
      if (data_few & data_low[3])
        rw_data <= 42'd0;
      else
        rw_data <= {data_low[3] ? data_dn : rw_data[41:3], data_low[2:0]};
      rw_first <= 1'b0;
      rw_pos   <= rw_pos + adv_lines[1:0];
    end
  end

  assign rw_left      = (|rw_lines[41:3]) ? 3'd7 : rw_lines[2:0];
  assign rw_data_left = (|rw_data[41:3]) ? 3'd7 : rw_data[2:0];

  // CHECKS
  // Checked on the falling edge, so that they start with the reset as in the other units.
  always @(negedge clk) begin
    if (!rst) begin
      assert (!(start & (walking | pend_valid)));
      assert (!(rw_load & rw_advance));
      assert (!(burst_step & burst_line[2] & ~window_pop));
    end
  end

endmodule
