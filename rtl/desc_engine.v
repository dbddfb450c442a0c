// Descriptor engine: queue, field checks, walk setup, split and completion records.
module desc_engine #(
  parameter NUM_STREAMS = 2,
  parameter TRACKERS    = 4        // descriptors started and not yet complete
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         rst_both,     // both resets together, for the sequence number
  input  wire         scan_en,

  // Register requests
  input  wire         creq_valid,
  input  wire [1:0]   creq_op,
  input  wire [255:0] creq_desc,
  output reg          cresp_valid,
  output reg          cresp_err,
  output reg  [31:0]  cresp_data,
  output reg          cpl_waiting,

  // Pieces to the contexts; the bus holds for the cycle after piece_valid
  output reg          piece_valid,
  output wire [3:0]   piece_ctx,
  output wire [5:0]   piece_slot,
  output wire [10:0]  piece_attr,
  output wire [47:0]  piece_src,
  output wire [47:0]  piece_dst,
  output wire [41:0]  piece_lines,
  output wire [41:0]  piece_data_lines,
  output wire [4:0]   piece_end_hw,
  output wire [5:0]   piece_pad_hw,
  output wire         piece_end_in_data,
  output wire [47:0]  piece_rm1,
  output wire [15:0]  piece_count0,
  output wire [15:0]  piece_count1,
  output wire [15:0]  piece_count2,
  output wire [47:0]  piece_stride0,
  output wire [47:0]  piece_stride1,
  output wire [47:0]  piece_stride2,

  // Completion events
  input  wire [NUM_STREAMS-1:0] walk_done,
  input  wire         ctx_done_valid,
  input  wire [3:0]   ctx_done_ctx,
  input  wire         write_valid,
  input  wire [5:0]   write_slot,
  input  wire         fail_valid,
  input  wire [5:0]   fail_slot,
  input  wire         b_valid,
  input  wire [7:0]   b_id,
  input  wire [1:0]   b_resp
);

  localparam NS = NUM_STREAMS;
  localparam TB = (TRACKERS > 2) ? $clog2(TRACKERS) : 1;
  localparam CB = (NS > 8) ? 4 : (NS > 4) ? 3 : (NS > 2) ? 2 : 1;

  localparam [1:0] OP_PUSH = 2'd0;
  localparam [1:0] OP_POP  = 2'd1;
  localparam [1:0] OP_CPL  = 2'd3;

  localparam [1:0] UNPACK       = 2'd1;
  localparam [1:0] DEINTERLEAVE = 2'd2;

  integer i;
  genvar  g;

  // QUEUE POINTERS
  // Slot n of the queue is desc_ram word n. Records leave in push order.
  reg  [6:0] tail;        // next slot to push
  reg  [6:0] head;        // oldest record
  reg  [6:0] next_start;  // next descriptor to start
  reg  [7:0] push_count;

  wire [6:0] queued     = tail - head;
  wire       queue_full = (queued == 7'd64);

  wire [63:0] done;

  // DESCRIPTOR RAM PORT
  reg          ram_enable;
  reg          ram_write;
  reg  [5:0]   ram_addr;
  reg  [255:0] ram_wdata;
  wire [255:0] ram_rdata;

  desc_ram u_desc_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ram_enable),
    .write   (ram_write),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // REGISTER REQUESTS
  // A request takes the RAM in its first cycle when it needs it. The setup
  // read and record writes wait out every request cycle, not only those
  // that take the RAM, which keeps the head's flag lookup off their
  // enables.
  reg        req_cpl_read;   // CPL answer waits for the record read

  wire head_done = (queued != 7'd0) & done[head[5:0]];
  wire push_ok   = creq_valid & (creq_op == OP_PUSH) & ~queue_full;
  wire pop_ok    = creq_valid & (creq_op == OP_POP) & head_done;
  wire cpl_read  = creq_valid & (creq_op == OP_CPL) & head_done;
  wire req_ram   = push_ok | cpl_read;

  wire [7:0] head_sequence = push_count - {1'b0, queued};

  always @(posedge clk) begin
    if (rst) begin
      cresp_valid  <= 1'b0;
      req_cpl_read <= 1'b0;
      cpl_waiting  <= 1'b0;
    end else begin
      cresp_valid  <= (creq_valid & ~cpl_read) | req_cpl_read;
      req_cpl_read <= cpl_read;
      cpl_waiting  <= head_done;
    end
  end

  wire resp_clk;

  clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (creq_valid | req_cpl_read | rst),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always @(posedge resp_clk) begin
    if (req_cpl_read) begin
      cresp_err  <= 1'b0;
      cresp_data <= {1'b1, 13'd0, ram_rdata[11:10], ram_rdata[23:16], head_sequence};
    end else begin
      case (creq_op)
        OP_PUSH: begin
          cresp_err  <= queue_full;
          cresp_data <= queue_full ? 32'd0 : {24'd0, push_count};
        end
        OP_POP: begin
          cresp_err  <= ~head_done;
          cresp_data <= 32'd0;
        end
        OP_CPL: begin
          cresp_err  <= 1'b0;
          cresp_data <= 32'd0;
        end
        default: begin
          cresp_err  <= 1'b0;
          cresp_data <= {25'd0, queued};
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst_both)
      push_count <= 8'd0;
    else if (push_ok)
      push_count <= push_count + 8'd1;
  end

  // STATES
  localparam [5:0] S_IDLE     = 6'd0;
  localparam [5:0] S_READ     = 6'd1;
  localparam [5:0] S_WAIT     = 6'd2;
  localparam [5:0] S_START    = 6'd3;
  localparam [5:0] S_MUL      = 6'd4;
  localparam [5:0] S_DIV      = 6'd5;
  localparam [5:0] S_INVALID  = 6'd6;
  localparam [5:0] S_FINISH   = 6'd7;
  localparam [5:0] C_ROW      = 6'd8;
  localparam [5:0] C_MID      = 6'd9;
  localparam [5:0] C_OUT      = 6'd10;
  localparam [5:0] C_EXTENT   = 6'd11;
  localparam [5:0] C_REACH    = 6'd12;
  localparam [5:0] C_END      = 6'd13;
  localparam [5:0] C_DIMS     = 6'd14;
  localparam [5:0] C_MERGE    = 6'd15;
  localparam [5:0] C_TEST     = 6'd16;
  localparam [5:0] C_MERGED   = 6'd17;
  localparam [5:0] C_STEP     = 6'd18;
  localparam [5:0] C_STEP2    = 6'd19;
  localparam [5:0] C_ROW_M1   = 6'd20;
  localparam [5:0] C_SPLIT    = 6'd21;
  localparam [5:0] C_DIVIDEND = 6'd22;
  localparam [5:0] C_CHUNK    = 6'd23;
  localparam [5:0] C_SRC_STEP = 6'd24;
  localparam [5:0] C_DST_STEP = 6'd25;
  localparam [5:0] U_TOKEN    = 6'd26;
  localparam [5:0] U_DATA     = 6'd27;
  localparam [5:0] U_TOTAL    = 6'd28;
  localparam [5:0] U_END      = 6'd29;
  localparam [5:0] U_OFFSET   = 6'd30;
  localparam [5:0] U_SRC      = 6'd31;
  localparam [5:0] U_REACH    = 6'd32;
  localparam [5:0] U_DATA_END = 6'd33;
  localparam [5:0] P_PAGES    = 6'd34;
  localparam [5:0] P_PAGES2   = 6'd35;
  localparam [5:0] P_PAGES3   = 6'd36;
  localparam [5:0] P_CHUNK    = 6'd37;
  localparam [5:0] E_WAIT     = 6'd38;
  localparam [5:0] E_CUT      = 6'd39;
  localparam [5:0] E_CLIP     = 6'd40;
  localparam [5:0] E_DEND_L   = 6'd41;
  localparam [5:0] E_DEND     = 6'd42;
  localparam [5:0] E_LEN      = 6'd43;
  localparam [5:0] E_DLINES   = 6'd44;
  localparam [5:0] E_DLINES2  = 6'd45;
  localparam [5:0] E_LINES    = 6'd46;
  localparam [5:0] E_LINES2   = 6'd47;
  localparam [5:0] E_LINES3   = 6'd48;
  localparam [5:0] E_MATCH    = 6'd49;
  localparam [5:0] E_EMIT     = 6'd50;
  localparam [5:0] E_HOLD     = 6'd51;
  localparam [5:0] E_NEXT     = 6'd52;
  localparam [5:0] C_REACH2   = 6'd53;
  localparam [5:0] U_REACH2   = 6'd54;
  localparam [5:0] E_DEND2    = 6'd55;

  reg [5:0] state;
  reg [5:0] ret;           // state after a multiply or divide loop

  // DECODED DESCRIPTOR
  // UNPACK keeps seq_offset in size_b, seq_len in size_s and pad_len in
  // size_p.
  reg [5:0]  slot;
  reg [1:0]  opcode;
  reg        fp32;
  reg [2:0]  src_order;
  reg [2:0]  dst_order;
  reg        fence;
  reg [10:0] attr;
  reg [7:0]  tag;
  reg [15:0] size_b;
  reg [15:0] size_s;
  reg [15:0] size_h;
  reg [15:0] size_d;
  reg [15:0] size_p;
  reg        field_bad;

  // WALK REGISTERS
  reg [47:0] cur_src;
  reg [47:0] cur_dst;
  reg [48:0] end_dst;      // ends may lie at 2^48 exactly
  reg [48:0] q;            // end of the piece
  reg [41:0] lines;
  reg [48:0] data_lines;   // also the data end of the piece
  reg [47:0] rm1;          // row length during the setup, then length less one
  reg [48:0] step_src;     // source step of a chunk, or the data end of a single row
  reg [48:0] step_dst;     // destination step of a chunk, or its pages of 4 KB
  reg [47:0] stride_b;     // source strides of b, s and h
  reg [47:0] stride_s;
  reg [47:0] stride_h;

  reg [1:0]  map0;         // logical dims of the walk, outermost first
  reg [1:0]  map1;
  reg [1:0]  map2;
  reg [1:0]  dims;
  reg        single;       // one row cut at 4 KB destination boundaries
  reg        last;
  reg        clip;         // the cut lay at or past the end
  reg        dend_q;       // the piece ends before its data does
  reg        has_data;
  reg        dend_is_q;
  reg [5:0]  dend_lo;
  reg        end_in_data;
  reg        overflow;
  reg [15:0] chunk;
  reg [15:0] outer_left;
  reg [3:0]  div_by;
  reg [CB-1:0] pick_ctx;

  // ALU
  // One 50-bit adder serves the whole setup. Its operands are registers,
  // so each add starts from flops; the multiply and divide loops run in
  // the operand registers themselves.
  reg  [49:0] op_a;
  reg  [49:0] op_b;
  reg         alu_b_on;
  reg         alu_sub;
  reg         alu_cin;
  reg  [15:0] mul_m;
  reg  [5:0]  count;
  reg  [3:0]  rem;

  wire [49:0] b_term = (op_b & {50{alu_b_on}}) ^ {50{alu_sub}};
  wire [49:0] sum    = op_a + b_term + {49'd0, alu_cin};
  wire        sum_neg    = sum[49];
  wire        same       = (op_a == op_b);

  // Sums past 2^48 are found a cycle later, in the register that took them.
  wire        a_beyond   = op_a[49] | (op_a[48] & (op_a[47:0] != 48'd0));
  wire        end_beyond = end_dst[48] & (end_dst[47:0] != 48'd0);

  wire [4:0]  div_trial = {rem, op_a[49]};
  wire        div_fits  = (div_trial >= {1'b0, div_by});

  // SIZES BY LOGICAL DIM
  function [15:0] size_of;
    input [1:0]  dim;
    input [15:0] b;
    input [15:0] s;
    input [15:0] h;
    begin
      case (dim)
        2'd0:    size_of = b;
        2'd1:    size_of = s;
        default: size_of = h;
      endcase
    end
  endfunction

  function [47:0] stride_of;
    input [1:0]  dim;
    input [47:0] b;
    input [47:0] s;
    input [47:0] h;
    begin
      case (dim)
        2'd0:    stride_of = b;
        2'd1:    stride_of = s;
        default: stride_of = h;
      endcase
    end
  endfunction

  // ORDERS
  // Logical dims: 0 is b, 1 is s, 2 is h. An order code names them from
  // outermost to innermost.
  function [5:0] order_dims;
    input [2:0] code;
    begin
      case (code)
        3'd0:    order_dims = {2'd0, 2'd1, 2'd2};
        3'd1:    order_dims = {2'd0, 2'd2, 2'd1};
        3'd2:    order_dims = {2'd1, 2'd0, 2'd2};
        3'd3:    order_dims = {2'd1, 2'd2, 2'd0};
        3'd4:    order_dims = {2'd2, 2'd0, 2'd1};
        default: order_dims = {2'd2, 2'd1, 2'd0};
      endcase
    end
  endfunction

  // DEINTERLEAVE places logical b where the source order puts s, and back.
  function [1:0] swap_bs;
    input [1:0] dim;
    input       swap;
    begin
      swap_bs = (swap & (dim != 2'd2)) ? {1'b0, ~dim[0]} : dim;
    end
  endfunction

  wire [5:0] src_raw = order_dims(src_order);
  wire [1:0] src_out = swap_bs(src_raw[5:4], opcode == DEINTERLEAVE);
  wire [1:0] src_mid = swap_bs(src_raw[3:2], opcode == DEINTERLEAVE);
  wire [1:0] src_in  = swap_bs(src_raw[1:0], opcode == DEINTERLEAVE);
  wire [5:0] dst_raw = order_dims(dst_order);

  wire [15:0] size_in  = size_of(src_in, size_b, size_s, size_h);
  wire [15:0] size_mid = size_of(src_mid, size_b, size_s, size_h);
  wire [15:0] size_out = size_of(src_out, size_b, size_s, size_h);
  wire [15:0] walk_n0  = size_of(map0, size_b, size_s, size_h);
  wire [15:0] walk_n1  = size_of(map1, size_b, size_s, size_h);
  wire [15:0] walk_n2  = size_of(map2, size_b, size_s, size_h);
  wire [1:0]  inner    = (dims == 2'd3) ? map2 : (dims == 2'd2) ? map1 : map0;
  wire [15:0] inner_n  = size_of(inner, size_b, size_s, size_h);
  wire [47:0] inner_st = stride_of(inner, stride_b, stride_s, stride_h);
  wire [47:0] row      = {30'd0, size_d, 2'd0} >> (fp32 ? 2'd0 : 2'd1);

  // Walk dims in destination order, with size-one dims dropped
  reg [1:0] walk_map [0:2];
  reg [1:0] walk_dims;

  always @(*) begin : walk
    integer   k;
    reg [1:0] logical;
    walk_dims   = 2'd0;
    walk_map[0] = 2'd0;
    walk_map[1] = 2'd0;
    walk_map[2] = 2'd0;
    for (k = 2; k >= 0; k = k - 1) begin
      logical = dst_raw[2*k +: 2];
      if (size_of(logical, size_b, size_s, size_h) != 16'd1) begin
        walk_map[walk_dims] = logical;
        walk_dims = walk_dims + 2'd1;
      end
    end
  end

  // FIELD CHECKS
  // Taken straight from the RAM word as it is read.
  wire [1:0]  rd_opcode  = ram_rdata[1:0];
  wire        rd_fp32    = ram_rdata[2];
  wire [15:0] rd_b       = ram_rdata[47:32];
  wire [15:0] rd_s       = ram_rdata[63:48];
  wire [15:0] rd_h       = ram_rdata[79:64];
  wire [15:0] rd_d       = ram_rdata[95:80];
  wire [15:0] rd_offset  = ram_rdata[223:208];
  wire [15:0] rd_len     = ram_rdata[239:224];
  wire [15:0] rd_pad     = ram_rdata[255:240];
  wire        rd_unpack  = (rd_opcode == UNPACK);
  wire        rd_orders  = ~rd_unpack & ((ram_rdata[5:4] == 2'b11) | (ram_rdata[8:7] == 2'b11));
  wire        rd_zero    = rd_unpack ? ((rd_h == 16'd0) | (rd_d == 16'd0) | (rd_pad == 16'd0) | (rd_len > rd_pad)) :
                                       ((rd_b == 16'd0) | (rd_s == 16'd0) | (rd_h == 16'd0) | (rd_d == 16'd0));
  wire        rd_align   = rd_fp32 ? ((ram_rdata[97:96] != 2'd0) | (ram_rdata[161:160] != 2'd0)) :
                                     (ram_rdata[96] | ram_rdata[160]);
  wire        rd_reserve = (ram_rdata[15:10] != 6'd0) | ram_rdata[31] | (ram_rdata[159:148] != 12'd0);
  wire        rd_bad     = (rd_opcode == 2'd3) | rd_orders | rd_zero | rd_align | rd_reserve;

  // TRACKERS AND CONTEXTS
  wire [TRACKERS-1:0] t_valid;
  wire                tracker_free = ~&t_valid;
  wire                trackers_idle = ~|t_valid;
  reg  [TB-1:0]       free_tracker;
  reg  [TB-1:0]       tracker;        // the descriptor in setup

  always @(*) begin
    free_tracker = {TB{1'b0}};
    for (i = TRACKERS - 1; i >= 0; i = i - 1) begin
      if (!t_valid[i])
        free_tracker = i[TB-1:0];
    end
  end

  reg [NS-1:0] ctx_busy;       // walkers at work
  reg [NS-1:0] ctx_full;       // two pieces before their last AW
  reg [3:0]    free_count;
  reg [CB-1:0] first_free;

  // A context counts as free in the cycle of its walk_done already.
  always @(*) begin
    free_count = 4'd0;
    first_free = {CB{1'b0}};
    for (i = NS - 1; i >= 0; i = i - 1) begin
      if ((!ctx_busy[i] || walk_done[i]) && !ctx_full[i]) begin
        free_count = free_count + 4'd1;
        first_free = i[CB-1:0];
      end
    end
  end

  wire any_free = (free_count != 4'd0);

  // The walk is split over the free contexts, or over all of them when none
  // is free, so that the setup never waits for a context.
  localparam [3:0] ALL_CONTEXTS = NS;

  wire [3:0] split_count = any_free ? free_count : ALL_CONTEXTS;

  // SETUP SEQUENCE
  // Each state uses the sum of the operands that the state before it
  // loaded, and loads the operands of the next.
  wire ram_free = ~creq_valid;
  wire setup_read;

  reg [5:0]  state_d;
  reg [5:0]  ret_d;
  reg        a_load;
  reg        a_sum;        // load the sum rather than a_d
  reg [49:0] a_d;
  reg        b_load;
  reg        b_sum;
  reg [49:0] b_d;
  reg        ctl_load;
  reg        b_on_d;
  reg        sub_d;
  reg        cin_d;
  reg        m_load;
  reg [15:0] m_d;

  localparam [49:0] ZERO = 50'd0;

  always @(*) begin
    state_d  = state;
    ret_d    = ret;
    a_load   = 1'b0;
    a_sum    = 1'b0;
    a_d      = ZERO;
    b_load   = 1'b0;
    b_sum    = 1'b0;
    b_d      = ZERO;
    ctl_load = 1'b0;
    b_on_d   = 1'b1;
    sub_d    = 1'b0;
    cin_d    = 1'b0;
    m_load   = 1'b0;
    m_d      = 16'd0;

    case (state)
      S_IDLE: begin
        if (setup_read)
          state_d = S_READ;
      end

      // The read was issued in the last cycle of S_IDLE.
      S_READ: state_d = S_WAIT;

      S_WAIT: begin
        if (fence ? trackers_idle : tracker_free)
          state_d = S_START;
      end

      S_START: begin
        a_load   = 1'b1;
        b_load   = 1'b1;
        ctl_load = 1'b1;
        b_d      = {2'd0, row};
        if (field_bad) begin
          state_d = S_INVALID;
        end else if (opcode == UNPACK) begin
          m_load  = 1'b1;
          m_d     = size_h;
          b_on_d  = size_h[0];
          ret_d   = U_TOKEN;
          state_d = S_MUL;
        end else begin
          state_d = C_ROW;
        end
      end

      // Each visit adds the multiplicand for one multiplier bit.
      S_MUL: begin
        a_load   = 1'b1;
        a_sum    = 1'b1;
        b_load   = 1'b1;
        b_d      = {op_b[48:0], 1'b0};
        m_load   = 1'b1;
        m_d      = {1'b0, mul_m[15:1]};
        ctl_load = 1'b1;
        b_on_d   = mul_m[1];
        if (mul_m == 16'd0)
          state_d = ret;
      end

      S_DIV: begin
        a_load = 1'b1;
        a_d    = {op_a[48:0], div_fits};
        if (count == 6'd1)
          state_d = ret;
      end

      // CONVERT and DEINTERLEAVE
      C_ROW: begin
        a_load   = 1'b1;
        b_load   = 1'b1;
        b_sum    = 1'b1;
        m_load   = 1'b1;
        m_d      = size_in;
        ctl_load = 1'b1;
        b_on_d   = size_in[0];
        ret_d    = C_MID;
        state_d  = S_MUL;
      end

      C_MID: begin
        a_load   = 1'b1;
        b_load   = 1'b1;
        b_sum    = 1'b1;
        m_load   = 1'b1;
        m_d      = size_mid;
        ctl_load = 1'b1;
        b_on_d   = size_mid[0];
        ret_d    = C_OUT;
        state_d  = S_MUL;
      end

      C_OUT: begin
        a_load   = 1'b1;
        b_load   = 1'b1;
        b_sum    = 1'b1;
        m_load   = 1'b1;
        m_d      = size_out;
        ctl_load = 1'b1;
        b_on_d   = size_out[0];
        ret_d    = C_EXTENT;
        state_d  = S_MUL;
      end

      C_EXTENT: begin
        a_load   = 1'b1;
        a_d      = {2'd0, cur_src};
        b_load   = 1'b1;
        b_sum    = 1'b1;
        ctl_load = 1'b1;
        state_d  = C_REACH;
      end

      C_REACH: begin
        a_load  = 1'b1;
        a_sum   = 1'b1;
        state_d = C_REACH2;
      end

      C_REACH2: begin
        a_load  = 1'b1;
        a_d     = {2'd0, cur_dst};
        state_d = C_END;
      end

      C_END: state_d = C_DIMS;

      C_DIMS: state_d = (overflow | end_beyond) ? S_INVALID : C_MERGE;

      // The innermost walk dim joins the row while its source stride equals
      // the row length.
      C_MERGE: begin
        if (dims == 2'd0) begin
          state_d = P_PAGES;
        end else begin
          a_load  = 1'b1;
          a_d     = {2'd0, inner_st};
          b_load  = 1'b1;
          b_d     = {2'd0, rm1};
          state_d = C_TEST;
        end
      end

      C_TEST: begin
        a_load   = 1'b1;
        b_load   = 1'b1;
        b_d      = {2'd0, rm1};
        m_load   = 1'b1;
        ctl_load = 1'b1;
        state_d  = S_MUL;
        if (same) begin
          m_d    = inner_n;
          b_on_d = inner_n[0];
          ret_d  = C_MERGED;
        end else begin
          m_d    = (dims == 2'd3) ? walk_n2 : 16'd1;
          b_on_d = (dims == 2'd3) ? walk_n2[0] : 1'b1;
          ret_d  = C_STEP;
        end
      end

      C_MERGED: state_d = C_MERGE;

      C_STEP: begin
        a_load   = 1'b1;
        b_load   = 1'b1;
        b_sum    = 1'b1;
        m_load   = 1'b1;
        m_d      = (dims >= 2'd2) ? walk_n1 : 16'd1;
        ctl_load = 1'b1;
        b_on_d   = (dims >= 2'd2) ? walk_n1[0] : 1'b1;
        ret_d    = C_STEP2;
        state_d  = S_MUL;
      end

      // rm1 less one: the operand is gated off and inverted, which adds -1.
      C_STEP2: begin
        a_load   = 1'b1;
        a_d      = {2'd0, rm1};
        ctl_load = 1'b1;
        b_on_d   = 1'b0;
        sub_d    = 1'b1;
        state_d  = C_ROW_M1;
      end

      C_ROW_M1: state_d = C_SPLIT;

      // Chunk of the outer dim: ceil(n0 / contexts)
      C_SPLIT: begin
        a_load   = 1'b1;
        a_d      = {34'd0, walk_n0};
        b_load   = 1'b1;
        b_d      = {46'd0, split_count - 4'd1};
        ctl_load = 1'b1;
        state_d  = C_DIVIDEND;
      end

      C_DIVIDEND: begin
        a_load  = 1'b1;
        a_sum   = 1'b1;
        ret_d   = C_CHUNK;
        state_d = S_DIV;
      end

      C_CHUNK: begin
        a_load   = 1'b1;
        b_load   = 1'b1;
        b_d      = {2'd0, stride_of(map0, stride_b, stride_s, stride_h)};
        m_load   = 1'b1;
        m_d      = op_a[15:0];
        ctl_load = 1'b1;
        b_on_d   = op_a[0];
        ret_d    = C_SRC_STEP;
        state_d  = S_MUL;
      end

      C_SRC_STEP: begin
        a_load   = 1'b1;
        b_load   = 1'b1;
        b_d      = {1'b0, step_dst};
        m_load   = 1'b1;
        m_d      = chunk;
        ctl_load = 1'b1;
        b_on_d   = chunk[0];
        ret_d    = C_DST_STEP;
        state_d  = S_MUL;
      end

      C_DST_STEP: state_d = E_WAIT;

      // UNPACK: the token is H * D elements.
      U_TOKEN: begin
        a_load   = 1'b1;
        b_load   = 1'b1;
        b_sum    = 1'b1;
        m_load   = 1'b1;
        m_d      = size_s;
        ctl_load = 1'b1;
        b_on_d   = size_s[0];
        ret_d    = U_DATA;
        state_d  = S_MUL;
      end

      U_DATA: begin
        a_load   = 1'b1;
        b_load   = 1'b1;
        b_d      = {1'b0, step_dst};
        m_load   = 1'b1;
        m_d      = size_p;
        ctl_load = 1'b1;
        b_on_d   = size_p[0];
        ret_d    = U_TOTAL;
        state_d  = S_MUL;
      end

      U_TOTAL: begin
        a_load   = 1'b1;
        a_d      = {2'd0, cur_dst};
        b_load   = 1'b1;
        b_sum    = 1'b1;
        ctl_load = 1'b1;
        state_d  = U_END;
      end

      U_END: begin
        a_load   = 1'b1;
        b_load   = 1'b1;
        b_d      = {1'b0, step_dst};
        m_load   = 1'b1;
        m_d      = size_b;
        ctl_load = 1'b1;
        b_on_d   = size_b[0];
        ret_d    = U_OFFSET;
        state_d  = S_MUL;
      end

      U_OFFSET: begin
        a_load   = 1'b1;
        a_d      = {2'd0, cur_src};
        b_load   = 1'b1;
        b_sum    = 1'b1;
        ctl_load = 1'b1;
        state_d  = U_SRC;
      end

      U_SRC: begin
        a_load  = 1'b1;
        a_sum   = 1'b1;
        b_load  = 1'b1;
        b_d     = {2'd0, rm1};
        state_d = U_REACH;
      end

      U_REACH: begin
        a_load  = 1'b1;
        a_sum   = 1'b1;
        state_d = U_REACH2;
      end

      U_REACH2: begin
        a_load  = 1'b1;
        a_d     = {2'd0, cur_dst};
        state_d = U_DATA_END;
      end

      U_DATA_END: state_d = (overflow | end_beyond) ? S_INVALID : P_PAGES;

      // A single row is cut into as many pieces as the split count, each
      // ending on a 4 KB destination boundary. The dividend is the number of
      // pages plus the split count less one.
      P_PAGES: begin
        a_load   = 1'b1;
        a_d      = {13'd0, end_dst[48:12]};
        b_load   = 1'b1;
        b_d      = {46'd0, split_count - 4'd1};
        ctl_load = 1'b1;
        cin_d    = (end_dst[11:0] != 12'd0);
        state_d  = P_PAGES2;
      end

      P_PAGES2: begin
        a_load   = 1'b1;
        a_sum    = 1'b1;
        b_load   = 1'b1;
        b_d      = {14'd0, cur_dst[47:12]};
        ctl_load = 1'b1;
        sub_d    = 1'b1;
        cin_d    = 1'b1;
        state_d  = P_PAGES3;
      end

      P_PAGES3: begin
        a_load  = 1'b1;
        a_sum   = 1'b1;
        ret_d   = P_CHUNK;
        state_d = S_DIV;
      end

      P_CHUNK: state_d = E_WAIT;

      // PIECES
      // A piece is worked out in full before it waits for a context, so it
      // goes out as soon as one is free.
      E_WAIT: begin
        a_load   = 1'b1;
        a_d      = single ? {2'd0, cur_dst[47:12], 12'd0} : {2'd0, cur_dst};
        b_load   = 1'b1;
        b_d      = {1'b0, step_dst};
        ctl_load = 1'b1;
        state_d  = E_CUT;
      end

      E_CUT: begin
        a_load   = 1'b1;
        a_sum    = 1'b1;
        b_load   = 1'b1;
        b_d      = {1'b0, end_dst};
        ctl_load = 1'b1;
        sub_d    = 1'b1;
        cin_d    = 1'b1;
        state_d  = single ? E_CLIP : E_LINES;
      end

      E_CLIP: state_d = E_DEND_L;

      E_DEND_L: begin
        a_load   = 1'b1;
        a_d      = clip ? {1'b0, end_dst} : {1'b0, q};
        b_load   = 1'b1;
        b_d      = {1'b0, step_src};
        ctl_load = 1'b1;
        sub_d    = 1'b1;
        cin_d    = 1'b1;
        state_d  = E_DEND;
      end

      // The data length less one is the data end less the piece start,
      // plus the inverted operand without its carry.
      E_DEND: state_d = E_DEND2;

      E_DEND2: begin
        a_load   = 1'b1;
        a_d      = dend_q ? op_a : op_b;
        b_load   = 1'b1;
        b_d      = {2'd0, cur_dst};
        ctl_load = 1'b1;
        sub_d    = 1'b1;
        state_d  = E_LEN;
      end

      E_LEN: begin
        a_load   = 1'b1;
        a_d      = {1'b0, data_lines};
        b_load   = 1'b1;
        b_d      = 50'd63;
        ctl_load = 1'b1;
        state_d  = E_DLINES;
      end

      E_DLINES: begin
        a_load   = 1'b1;
        a_d      = {6'd0, sum[49:6]};
        b_load   = 1'b1;
        b_d      = {8'd0, cur_dst[47:6]};
        ctl_load = 1'b1;
        sub_d    = 1'b1;
        cin_d    = 1'b1;
        state_d  = E_DLINES2;
      end

      E_DLINES2: state_d = E_LINES;

      E_LINES: begin
        a_load   = 1'b1;
        a_d      = {1'b0, q};
        b_load   = 1'b1;
        b_d      = 50'd63;
        ctl_load = 1'b1;
        state_d  = E_LINES2;
      end

      E_LINES2: begin
        a_load   = 1'b1;
        a_d      = {6'd0, sum[49:6]};
        b_load   = 1'b1;
        b_d      = {8'd0, cur_dst[47:6]};
        ctl_load = 1'b1;
        sub_d    = 1'b1;
        cin_d    = 1'b1;
        state_d  = E_LINES3;
      end

      E_LINES3: begin
        a_load  = 1'b1;
        a_sum   = 1'b1;
        b_load  = 1'b1;
        b_d     = {1'b0, data_lines};
        state_d = E_MATCH;
      end

      E_MATCH: state_d = any_free ? E_EMIT : E_MATCH;

      E_EMIT: state_d = E_HOLD;

      // The contexts read the bus in this cycle and the one before.
      E_HOLD: begin
        a_load   = 1'b1;
        a_d      = {2'd0, cur_src};
        b_load   = 1'b1;
        b_d      = single ? {2'd0, rm1} : {1'b0, step_src};
        ctl_load = 1'b1;
        cin_d    = single;
        state_d  = E_NEXT;
      end

      E_NEXT: state_d = last ? S_FINISH : E_WAIT;

      S_INVALID: state_d = ram_free ? S_IDLE : S_INVALID;

      default: state_d = S_IDLE;
    endcase
  end

  // Operands and loop counters
  wire alu_clk;

  clock_gate u_alu_gate (
    .clk         (clk),
    .enable      (a_load | b_load | ctl_load | m_load | (state == S_DIV) | (state == C_DIVIDEND) |
                  (state == P_PAGES3) | rst),
    .test_enable (scan_en),
    .gated_clk   (alu_clk)
  );

  always @(posedge alu_clk) begin
    if (a_load)
      op_a <= a_sum ? sum : a_d;
    if (b_load)
      op_b <= b_sum ? sum : b_d;
    if (ctl_load | rst) begin
      alu_b_on <= b_on_d;
      alu_sub  <= sub_d;
      alu_cin  <= cin_d;
    end
    if (m_load)
      mul_m <= m_d;
    if (state == S_DIV) begin
      count <= count - 6'd1;
      rem   <= div_fits ? div_trial[3:0] - div_by : div_trial[3:0];
    end else begin
      count <= 6'd50;
      rem   <= 4'd0;
    end
  end

  // State
  wire busy_clk;

  clock_gate u_busy_gate (
    .clk         (clk),
    .enable      ((state != S_IDLE) | setup_read | rst),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always @(posedge busy_clk) begin
    if (rst) begin
      state       <= S_IDLE;
      next_start  <= 7'd0;
      piece_valid <= 1'b0;
    end else begin
      state       <= state_d;
      ret         <= ret_d;
      piece_valid <= (state == E_MATCH) & any_free;
      if (state == S_START)
        next_start <= next_start + 7'd1;
    end
  end

  // Flags and small counts of the walk
  always @(posedge busy_clk) begin
    case (state)
      S_START: begin
        overflow <= 1'b0;
        single   <= (opcode == UNPACK);
        tracker  <= free_tracker;
      end
      S_MUL: begin
        if ((op_a[49:48] != 2'd0) | (op_b[47] & (mul_m[15:1] != 15'd0)))
          overflow <= 1'b1;
      end
      C_REACH2: begin
        if (a_beyond)
          overflow <= 1'b1;
      end
      C_DIMS: begin
        map0 <= walk_map[0];
        map1 <= walk_map[1];
        map2 <= walk_map[2];
        dims <= walk_dims;
      end
      C_MERGE: begin
        if (dims == 2'd0)
          single <= 1'b1;
      end
      C_TEST: begin
        if (same)
          dims <= dims - 2'd1;
      end
      C_SPLIT: begin
        div_by <= split_count;
      end
      C_CHUNK: begin
        chunk      <= op_a[15:0];
        outer_left <= walk_n0;
      end
      U_REACH2: begin
        if (a_beyond)
          overflow <= 1'b1;
      end
      P_PAGES: begin
        div_by <= split_count;
      end
      E_CUT: begin
        last <= ~single & (outer_left <= chunk);
      end
      E_CLIP: begin
        clip <= ~sum_neg;
      end
      E_DEND_L: begin
        if (clip)
          last <= 1'b1;
      end
      E_DEND: begin
        dend_q    <= sum_neg;
        dend_is_q <= sum_neg | same;
        dend_lo   <= sum_neg ? op_a[5:0] : op_b[5:0];
      end
      E_LEN: begin
        has_data <= ~sum_neg;
      end
      E_MATCH: begin
        end_in_data <= same;
        pick_ctx    <= first_free;
      end
      E_NEXT: begin
        outer_left <= outer_left - chunk;
      end
      default: begin
      end
    endcase
  end

  // Decoded descriptor, loaded as the RAM word arrives
  wire decode_clk;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      ((state == S_READ) | rst),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always @(posedge decode_clk) begin
    slot      <= next_start[5:0];
    opcode    <= rd_opcode;
    fp32      <= rd_fp32;
    src_order <= ram_rdata[5:3];
    dst_order <= ram_rdata[8:6];
    fence     <= ram_rdata[9];
    attr      <= {ram_rdata[147:144], ram_rdata[30:24]};
    tag       <= ram_rdata[23:16];
    size_b    <= rd_unpack ? rd_offset : rd_b;
    size_s    <= rd_unpack ? rd_len : rd_s;
    size_h    <= rd_h;
    size_d    <= rd_d;
    size_p    <= rd_pad;
    field_bad <= rd_bad;
  end

  // WALK REGISTER LOADS
  // Each register has its own gate, so a register that holds needs no mux.
  wire cur_src_load    = (state == S_READ) | (state == U_SRC) | (state == E_NEXT);
  wire cur_dst_load    = (state == S_READ) | (state == E_NEXT);
  wire end_dst_load    = (state == C_END) | (state == U_END);
  wire q_load          = (state == E_CUT) | ((state == E_DEND_L) & clip);
  wire lines_load      = (state == E_LINES3);
  wire data_lines_load = (state == E_DEND2) | (state == E_DLINES2);
  wire rm1_load        = (state == C_ROW) | (state == C_MERGED) | (state == C_ROW_M1) |
                         (state == U_DATA) | (state == E_LEN);
  wire step_src_load   = (state == C_SRC_STEP) | (state == U_DATA_END) |
                         ((state == C_MERGE) & (dims == 2'd0));
  wire step_dst_load   = (state == C_STEP2) | (state == C_DST_STEP) | (state == U_TOKEN) |
                         (state == P_CHUNK);
  wire stride_load     = (state == C_ROW) | (state == C_MID) | (state == C_OUT);
  wire [1:0] stride_dim = (state == C_ROW) ? src_in : (state == C_MID) ? src_mid : src_out;

  wire cur_src_clk;
  wire cur_dst_clk;
  wire end_dst_clk;
  wire q_clk;
  wire lines_clk;
  wire data_lines_clk;
  wire rm1_clk;
  wire step_src_clk;
  wire step_dst_clk;
  wire stride_b_clk;
  wire stride_s_clk;
  wire stride_h_clk;

  clock_gate u_cur_src_gate (
    .clk (clk), .enable (cur_src_load | rst), .test_enable (scan_en), .gated_clk (cur_src_clk)
  );

  clock_gate u_cur_dst_gate (
    .clk (clk), .enable (cur_dst_load | rst), .test_enable (scan_en), .gated_clk (cur_dst_clk)
  );

  clock_gate u_end_dst_gate (
    .clk (clk), .enable (end_dst_load | rst), .test_enable (scan_en), .gated_clk (end_dst_clk)
  );

  clock_gate u_q_gate (
    .clk (clk), .enable (q_load | rst), .test_enable (scan_en), .gated_clk (q_clk)
  );

  clock_gate u_lines_gate (
    .clk (clk), .enable (lines_load | rst), .test_enable (scan_en), .gated_clk (lines_clk)
  );

  clock_gate u_data_lines_gate (
    .clk (clk), .enable (data_lines_load | rst), .test_enable (scan_en), .gated_clk (data_lines_clk)
  );

  clock_gate u_rm1_gate (
    .clk (clk), .enable (rm1_load | rst), .test_enable (scan_en), .gated_clk (rm1_clk)
  );

  clock_gate u_step_src_gate (
    .clk (clk), .enable (step_src_load | rst), .test_enable (scan_en), .gated_clk (step_src_clk)
  );

  clock_gate u_step_dst_gate (
    .clk (clk), .enable (step_dst_load | rst), .test_enable (scan_en), .gated_clk (step_dst_clk)
  );

  clock_gate u_stride_b_gate (
    .clk (clk), .enable ((stride_load & (stride_dim == 2'd0)) | rst), .test_enable (scan_en),
    .gated_clk (stride_b_clk)
  );

  clock_gate u_stride_s_gate (
    .clk (clk), .enable ((stride_load & (stride_dim == 2'd1)) | rst), .test_enable (scan_en),
    .gated_clk (stride_s_clk)
  );

  clock_gate u_stride_h_gate (
    .clk (clk), .enable ((stride_load & (stride_dim == 2'd2)) | rst), .test_enable (scan_en),
    .gated_clk (stride_h_clk)
  );

  always @(posedge cur_src_clk) begin
    cur_src <= (state == S_READ) ? ram_rdata[143:96] : sum[47:0];
  end

  always @(posedge cur_dst_clk) begin
    cur_dst <= (state == S_READ) ? ram_rdata[207:160] : q[47:0];
  end

  always @(posedge end_dst_clk) begin
    end_dst <= sum[48:0];
  end

  always @(posedge q_clk) begin
    q <= ((state == E_CUT) & ~(~single & (outer_left <= chunk))) ? sum[48:0] : end_dst;
  end

  always @(posedge lines_clk) begin
    lines <= sum[41:0];
  end

  always @(posedge data_lines_clk) begin
    if (state == E_DEND2)
      data_lines <= dend_q ? op_a[48:0] : op_b[48:0];
    else
      data_lines <= has_data ? sum[48:0] : 49'd0;
  end

  always @(posedge rm1_clk) begin
    rm1 <= sum[47:0];
  end

  always @(posedge step_src_clk) begin
    step_src <= (state == C_MERGE) ? end_dst : sum[48:0];
  end

  always @(posedge step_dst_clk) begin
    step_dst <= (state == P_CHUNK) ? {op_a[36:0], 12'd0} : sum[48:0];
  end

  always @(posedge stride_b_clk) begin
    stride_b <= sum[47:0];
  end

  always @(posedge stride_s_clk) begin
    stride_s <= sum[47:0];
  end

  always @(posedge stride_h_clk) begin
    stride_h <= sum[47:0];
  end

  // PIECE BUS
  // Driven from the walk registers, which hold until E_NEXT.
  assign piece_ctx         = {{(4 - CB){1'b0}}, pick_ctx};
  assign piece_slot        = slot;
  assign piece_attr        = attr;
  assign piece_src         = cur_src;
  assign piece_dst         = cur_dst;
  assign piece_lines       = lines[41:0];
  assign piece_data_lines  = single ? data_lines[41:0] : lines[41:0];
  assign piece_end_hw      = q[5:1] - 5'd1;
  assign piece_pad_hw      = (single & has_data & ~dend_is_q & (dend_lo != 6'd0)) ? {1'b0, dend_lo[5:1]} : 6'd32;
  assign piece_end_in_data = ~single | end_in_data;
  assign piece_rm1         = rm1;
  assign piece_count0      = single ? 16'd1 : ((outer_left < chunk) ? outer_left : chunk);
  assign piece_count1      = (!single & (dims >= 2'd2)) ? walk_n1 : 16'd1;
  assign piece_count2      = (!single & (dims == 2'd3)) ? walk_n2 : 16'd1;
  assign piece_stride0     = stride_of(map0, stride_b, stride_s, stride_h);
  assign piece_stride1     = stride_of(map1, stride_b, stride_s, stride_h);
  assign piece_stride2     = stride_of(map2, stride_b, stride_s, stride_h);


  // CONTEXTS
  // A context is marked busy as its piece goes out, so the next piece
  // already sees it. It is free again once its walkers are through, so that
  // the next piece reads while this one retires. A context owes the last AW
  // of at most two pieces, and keeps the tracker of each, oldest first.
  reg [TB-1:0] ctx_tracker [0:NS-1];
  reg [TB-1:0] ctx_tracker_next [0:NS-1];
  reg [NS-1:0] ctx_owed;       // one piece or more before its last AW

  wire emit_now = (state == E_EMIT);

  always @(posedge clk) begin
    for (i = 0; i < NS; i = i + 1) begin
      if (rst) begin
        ctx_busy[i] <= 1'b0;
        ctx_owed[i] <= 1'b0;
        ctx_full[i] <= 1'b0;
      end else begin
        if (emit_now & (pick_ctx == i[CB-1:0]))
          ctx_busy[i] <= 1'b1;
        else if (walk_done[i])
          ctx_busy[i] <= 1'b0;
        if (emit_now & (pick_ctx == i[CB-1:0])) begin
          ctx_owed[i] <= 1'b1;
          ctx_full[i] <= ctx_owed[i] & ~(ctx_done_valid & (ctx_done_ctx == i[3:0]));
        end else if (ctx_done_valid & (ctx_done_ctx == i[3:0])) begin
          ctx_owed[i] <= ctx_full[i];
          ctx_full[i] <= 1'b0;
        end
      end
    end
  end

  wire ctx_clk;

  clock_gate u_ctx_gate (
    .clk         (clk),
    .enable      (emit_now | ctx_done_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (ctx_clk)
  );

  always @(posedge ctx_clk) begin
    for (i = 0; i < NS; i = i + 1) begin
      if (emit_now & (pick_ctx == i[CB-1:0])) begin
        if (!ctx_owed[i] || (ctx_done_valid && (ctx_done_ctx == i[3:0])))
          ctx_tracker[i] <= tracker;
        else
          ctx_tracker_next[i] <= tracker;
      end else if (ctx_done_valid & (ctx_done_ctx == i[3:0])) begin
        ctx_tracker[i] <= ctx_tracker_next[i];
      end
    end
  end

  // TRACKERS
  // A started descriptor holds a tracker until it completes: its setup is
  // over, no context works for it and every AW has its B response.
  wire [TRACKERS-1:0] t_setup;       // setup still running
  wire [TRACKERS-1:0] t_error;
  wire [TRACKERS-1:0] t_owed;        // B responses still owed
  wire [6*TRACKERS-1:0] t_slot;
  wire [8*TRACKERS-1:0] t_tag;
  reg  [TRACKERS-1:0] t_ctx;
  reg  [TRACKERS-1:0] t_done;

  always @(*) begin
    t_ctx = {TRACKERS{1'b0}};
    for (i = 0; i < NS; i = i + 1) begin
      if (ctx_owed[i])
        t_ctx[ctx_tracker[i]] = 1'b1;
      if (ctx_full[i])
        t_ctx[ctx_tracker_next[i]] = 1'b1;
    end
    t_done = t_valid & ~t_setup & ~t_ctx & ~t_owed;
  end

  reg          complete;
  reg [TB-1:0] complete_index;

  always @(*) begin
    complete       = 1'b0;
    complete_index = {TB{1'b0}};
    for (i = TRACKERS - 1; i >= 0; i = i - 1) begin
      if (t_done[i]) begin
        complete       = 1'b1;
        complete_index = i[TB-1:0];
      end
    end
  end

  wire       start_ok      = (state == S_START) & ~field_bad;
  wire       invalid_now   = (state == S_INVALID);
  wire [5:0] complete_slot = t_slot[6*complete_index +: 6];
  wire       complete_bad  = t_error[complete_index];

  // RECORD WRITES
  // A record goes into its descriptor's RAM word, which after the setup is
  // needed for the tag alone: the tag stays in bits 23:16 and the status
  // takes the reserved bits 11:10. Requests come first and the setup read
  // last; the slot counts as done once its word is written.
  wire       refuse_write   = invalid_now & ram_free;
  wire       complete_write = complete & ram_free & ~invalid_now;
  wire       record_write   = refuse_write | complete_write;
  wire [5:0] record_slot    = refuse_write ? slot : complete_slot;
  wire [7:0] record_tag     = refuse_write ? tag : t_tag[8*complete_index +: 8];
  wire [1:0] record_status  = refuse_write ? 2'd2 : {1'b0, complete_bad};

  assign setup_read = (state == S_IDLE) & (next_start != tail) & ram_free & ~complete_write;

  always @(*) begin
    ram_enable = req_ram | record_write | setup_read;
    ram_write  = push_ok | record_write;
    ram_addr   = push_ok ? tail[5:0] : (cpl_read ? head[5:0] : (record_write ? record_slot : next_start[5:0]));
    ram_wdata  = {creq_desc[255:24], push_ok ? creq_desc[23:16] : record_tag, creq_desc[15:12],
                  push_ok ? creq_desc[11:10] : record_status, creq_desc[9:0]};
  end

  generate
    for (g = 0; g < TRACKERS; g = g + 1) begin : g_tracker
      reg        valid_r;
      reg        setup_r;
      reg        error_r;
      reg  [5:0] slot_r;
      reg  [7:0] tag_r;
      reg  [9:0] owed_r;

      wire take     = start_ok & (free_tracker == g);
      wire wrote    = valid_r & write_valid & (write_slot == slot_r);
      wire answered = valid_r & b_valid & (b_id[5:0] == slot_r);
      wire failed   = valid_r & ((fail_valid & (fail_slot == slot_r)) | (answered & (b_resp != 2'b00)));
      wire leave    = (complete_write & (complete_index == g)) | (refuse_write & (tracker == g) & valid_r);
      wire finish   = (state == S_FINISH) & (tracker == g);
      wire tracker_clk;

      clock_gate u_tracker_gate (
        .clk         (clk),
        .enable      (take | wrote | answered | failed | leave | finish | rst),
        .test_enable (scan_en),
        .gated_clk   (tracker_clk)
      );

      always @(posedge tracker_clk) begin
        if (rst) begin
          valid_r <= 1'b0;
        end else if (take) begin
          valid_r <= 1'b1;
          setup_r <= 1'b1;
          error_r <= 1'b0;
          slot_r  <= slot;
          tag_r   <= tag;
          owed_r  <= 10'd0;
        end else begin
          if (leave)
            valid_r <= 1'b0;
          if (finish)
            setup_r <= 1'b0;
          if (failed)
            error_r <= 1'b1;
          owed_r <= owed_r + {9'd0, wrote} - {9'd0, answered};
        end
      end

      assign t_valid[g]        = valid_r;
      assign t_setup[g]        = setup_r;
      assign t_error[g]        = error_r;
      assign t_owed[g]         = (owed_r != 10'd0);
      assign t_slot[6*g +: 6]  = slot_r;
      assign t_tag[8*g +: 8]   = tag_r;
    end
  endgenerate

  // RECORDS
  // A push clears the slot's done flag and the record write sets it.
  generate
    for (g = 0; g < 64; g = g + 1) begin : g_record
      reg  done_r;
      wire pushed  = push_ok & (tail[5:0] == g);
      wire written = record_write & (record_slot == g);
      wire record_clk;

      clock_gate u_record_gate (
        .clk         (clk),
        .enable      (pushed | written | rst),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
      );

      always @(posedge record_clk) begin
        done_r <= ~(rst | pushed);
      end

      assign done[g] = done_r;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      tail <= 7'd0;
      head <= 7'd0;
    end else begin
      if (push_ok)
        tail <= tail + 7'd1;
      if (pop_ok)
        head <= head + 7'd1;
    end
  end

  // CHECKS
  // A context that owes a piece holds its descriptor's tracker. Checked on the
  // falling edge, so that the checks start with the reset as in the other units.
  generate
    for (g = 0; g < NS; g = g + 1) begin : g_ctx_check
      always @(negedge clk) begin
        if (!rst) begin
          assert (!ctx_owed[g] || t_valid[ctx_tracker[g]]);
          assert (!ctx_full[g] || (ctx_owed[g] && t_valid[ctx_tracker_next[g]]));
        end
      end
    end
  endgenerate

endmodule
