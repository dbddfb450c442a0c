// Bowdene-DMA strided tensor layout converter, block top.
module bowdene_dma #(
  parameter NUM_STREAMS = 2
) (
  input  wire         clk_core,
  input  wire         clk_reg,
  input  wire         rst_core_n,
  input  wire         rst_reg_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [31:0]  scan_in,
  output wire [31:0]  scan_out,

  // AXI read master
  output wire [47:0]  axr_araddr,
  output wire [7:0]   axr_arid,
  output wire [7:0]   axr_arlen,
  output wire [2:0]   axr_arsize,
  output wire [1:0]   axr_arburst,
  output wire [3:0]   axr_arcache,
  output wire [2:0]   axr_arprot,
  output wire [3:0]   axr_arqos,
  output wire         axr_arvalid,
  input  wire         axr_arready,
  input  wire [511:0] axr_rdata,
  input  wire [7:0]   axr_rid,
  input  wire [1:0]   axr_rresp,
  input  wire         axr_rlast,
  input  wire         axr_rvalid,
  output wire         axr_rready,

  // AXI write master
  output wire [47:0]  axw_awaddr,
  output wire [7:0]   axw_awid,
  output wire [7:0]   axw_awlen,
  output wire [2:0]   axw_awsize,
  output wire [1:0]   axw_awburst,
  output wire [3:0]   axw_awcache,
  output wire [2:0]   axw_awprot,
  output wire [3:0]   axw_awqos,
  output wire         axw_awvalid,
  input  wire         axw_awready,
  output wire [511:0] axw_wdata,
  output wire [63:0]  axw_wstrb,
  output wire         axw_wlast,
  output wire         axw_wvalid,
  input  wire         axw_wready,
  input  wire [7:0]   axw_bid,
  input  wire [1:0]   axw_bresp,
  input  wire         axw_bvalid,
  output wire         axw_bready,

  // Register port
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [9:2]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  output wire         reg_err,
  output wire         reg_irq
);

  localparam NS = NUM_STREAMS;

  // Write side buffering, shared by retire and the write master
  localparam LINE_DEPTH  = 3;      // line buffer entries per bank
  localparam BURST_DEPTH = 8;      // bursts from release to their last W beat

  // Chains are stitched after placement.
  assign scan_out = 32'd0;

  // RESETS
  wire rst_core;
  wire rst_reg;
  wire core_in_reset_reg;
  wire reg_in_reset_core;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out   (rst_core)
  );

  reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out   (rst_reg)
  );

  reset_sync u_core_in_reset_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out   (core_in_reset_reg)
  );

  reset_sync u_reg_in_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out   (reg_in_reset_core)
  );

  // COMBINED RESET
  // Both resets count as together once both synchronized resets have been
  // high at 43 core clock edges: 40 cycles of overlap at the pins plus the
  // three cycles that a synchronizer takes to release. An overlap of 26 ns
  // is then seen at 41 edges at most, and one of 32 ns at 47 or more. The
  // count is kept in unary, so that it needs no reset of its own and comes
  // out of an unknown start during the first reset.
  localparam BOTH_EDGES = 43;

  wire                  both_low  = rst_core & reg_in_reset_core;
  reg  [BOTH_EDGES-2:0] both_seen;
  wire                  both_next = both_low & (&both_seen);
  reg                   rst_both;      // AXI port layers and the sequence number
  wire                  both_clk;

  clock_gate u_both_gate (
    .clk         (clk_core),
    .enable      (both_low | (|both_seen)),
    .test_enable (scan_en),
    .gated_clk   (both_clk)
  );

  always @(posedge both_clk) begin
    both_seen <= {both_seen[BOTH_EDGES-3:0], both_low};
  end

  always @(posedge clk_core) begin
    rst_both <= both_next;
  end

  // RESET TREE
  // One register stage per unit on the core clock, so no reset net spans the
  // block in one cycle. Each port layer registers the core reset itself, and
  // the units behind it take their stage from that register, so a port has
  // stopped taking and offering transfers by the edge at which they reset.
  // The read side serves read issue and the ROB, the write side the rest.
  //
  // At power-up both resets are low before the first edge, while the port
  // registers are still unknown, so the stage also takes both_low. The units'
  // checks rely on their reset being known from the first falling edge. With
  // both resets low the port may stop one edge after the units reset, which
  // its drain covers.
  wire core_reset_read;
  wire core_reset_write;
  wire unit_reset_read  = core_reset_read | both_low;
  wire unit_reset_write = core_reset_write | both_low;

  reg rst_engine;
  reg rst_alloc;
  reg rst_issue;
  reg rst_retire;
  reg rst_write;
  reg rst_rob;
  reg [NS-1:0] rst_ctx;

  always @(posedge clk_core) begin
    rst_engine     <= unit_reset_write;
    rst_alloc      <= unit_reset_write;
    rst_issue      <= unit_reset_read;
    rst_retire     <= unit_reset_write;
    rst_write      <= unit_reset_write;
    rst_rob        <= unit_reset_read;
    rst_ctx        <= {NS{unit_reset_write}};
  end

  // REGISTER REQUESTS
  wire         creq_valid;
  wire [1:0]   creq_op;
  wire [255:0] creq_desc;
  wire         cresp_valid;
  wire         cresp_err;
  wire [31:0]  cresp_data;
  wire         cpl_waiting;

  reg_port u_reg_port (
    .clk_reg           (clk_reg),
    .clk_core          (clk_core),
    .rst_reg           (rst_reg),
    .rst_core          (rst_core),
    .core_in_reset_reg (core_in_reset_reg),
    .reg_in_reset_core (reg_in_reset_core),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .reg_irq           (reg_irq),
    .creq_valid        (creq_valid),
    .creq_op           (creq_op),
    .creq_desc         (creq_desc),
    .cresp_valid       (cresp_valid),
    .cresp_err         (cresp_err),
    .cresp_data        (cresp_data),
    .cpl_waiting       (cpl_waiting)
  );

  // PIECES FROM THE DESCRIPTOR ENGINE
  wire         piece_valid;
  wire [3:0]   piece_ctx;
  wire [5:0]   piece_slot;
  wire [10:0]  piece_attr;
  wire [47:0]  piece_src;
  wire [47:0]  piece_dst;
  wire [41:0]  piece_lines;
  wire [41:0]  piece_data_lines;
  wire [4:0]   piece_end_hw;
  wire [5:0]   piece_pad_hw;
  wire         piece_end_in_data;
  wire [47:0]  piece_rm1;
  wire [15:0]  piece_count0;
  wire [15:0]  piece_count1;
  wire [15:0]  piece_count2;
  wire [47:0]  piece_stride0;
  wire [47:0]  piece_stride1;
  wire [47:0]  piece_stride2;

  wire [NS-1:0] walk_done;
  wire         ctx_done_valid;
  wire [3:0]   ctx_done_ctx;
  wire         write_valid;
  wire [5:0]   write_slot;
  wire         fail_valid;
  wire [5:0]   fail_slot;
  wire         b_valid;
  wire [7:0]   b_id;
  wire [1:0]   b_resp;

  // Every context can work for a descriptor of its own while two more wait
  // for their last B responses.
  desc_engine #(
    .NUM_STREAMS (NS),
    .TRACKERS    (NS + 2)
  ) u_desc_engine (
    .clk              (clk_core),
    .rst              (rst_engine),
    .rst_both         (rst_both),
    .scan_en          (scan_en),
    .creq_valid       (creq_valid),
    .creq_op          (creq_op),
    .creq_desc        (creq_desc),
    .cresp_valid      (cresp_valid),
    .cresp_err        (cresp_err),
    .cresp_data       (cresp_data),
    .cpl_waiting      (cpl_waiting),
    .piece_valid      (piece_valid),
    .piece_ctx        (piece_ctx),
    .piece_slot       (piece_slot),
    .piece_attr       (piece_attr),
    .piece_src        (piece_src),
    .piece_dst        (piece_dst),
    .piece_lines       (piece_lines),
    .piece_data_lines  (piece_data_lines),
    .piece_end_hw      (piece_end_hw),
    .piece_pad_hw      (piece_pad_hw),
    .piece_end_in_data (piece_end_in_data),
    .piece_rm1         (piece_rm1),
    .piece_count0     (piece_count0),
    .piece_count1     (piece_count1),
    .piece_count2     (piece_count2),
    .piece_stride0    (piece_stride0),
    .piece_stride1    (piece_stride1),
    .piece_stride2    (piece_stride2),
    .walk_done        (walk_done),
    .ctx_done_valid   (ctx_done_valid),
    .ctx_done_ctx     (ctx_done_ctx),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .fail_valid       (fail_valid),
    .fail_slot        (fail_slot),
    .b_valid          (b_valid),
    .b_id             (b_id),
    .b_resp           (b_resp)
  );

  // STREAM CONTEXTS
  wire [NS-1:0]    src_valid;
  wire [NS-1:0]    src_more;
  wire [NS-1:0]    src_last;
  wire [NS-1:0]    src_ready;
  wire [NS*42-1:0] src_addr;
  wire [NS*35-1:0] src_tag;
  wire [NS*11-1:0] ctx_attr;

  wire [NS-1:0]    line_valid;
  wire [NS-1:0]    line_more;
  wire [NS*2-1:0]  line_next_pos;
  wire [NS-1:0]    line_ready;
  wire [NS*32-1:0] line_mask;
  wire [NS*6-1:0]  line_count;
  wire [NS*2-1:0]  line_pos;

  wire [1:0]       accept_valid;
  wire [7:0]       accept_ctx;
  wire             group_valid;
  wire [3:0]       group_ctx;
  wire [7:0]       group_row;

  wire             adv_valid;
  wire [3:0]       adv_ctx;
  wire [2:0]       adv_lines;
  wire [NS*42-1:0] rw_addr;
  wire [NS*3-1:0]  rw_left;
  wire [NS*3-1:0]  rw_data_left;
  wire [NS-1:0]    rw_first;
  wire [NS*2-1:0]  rw_pos;
  wire [NS*5-1:0]  rw_start_hw;
  wire [NS*5-1:0]  rw_end_hw;
  wire [NS*6-1:0]  rw_pad_hw;
  wire [NS*6-1:0]  rw_slot;
  wire [NS*11-1:0] rw_attr;

  genvar c;

  generate
    for (c = 0; c < NS; c = c + 1) begin : g_ctx
      stream_ctx #(
        .CTX_ID (c)
      ) u_ctx (
        .clk           (clk_core),
        .rst           (rst_ctx[c]),
        .scan_en       (scan_en),
        .piece_valid   (piece_valid),
        .piece_ctx     (piece_ctx),
        .piece_slot    (piece_slot),
        .piece_attr    (piece_attr),
        .piece_src     (piece_src),
        .piece_dst     (piece_dst),
        .piece_lines       (piece_lines),
        .piece_data_lines  (piece_data_lines),
        .piece_end_hw      (piece_end_hw),
        .piece_pad_hw      (piece_pad_hw),
        .piece_end_in_data (piece_end_in_data),
        .piece_rm1         (piece_rm1),
        .piece_count0  (piece_count0),
        .piece_count1  (piece_count1),
        .piece_count2  (piece_count2),
        .piece_stride0 (piece_stride0),
        .piece_stride1 (piece_stride1),
        .piece_stride2 (piece_stride2),
        .src_valid     (src_valid[c]),
        .src_more      (src_more[c]),
        .src_last      (src_last[c]),
        .src_ready     (src_ready[c]),
        .src_addr      (src_addr[42*c +: 42]),
        .src_tag       (src_tag[35*c +: 35]),
        .attr          (ctx_attr[11*c +: 11]),
        .walk_done     (walk_done[c]),
        .line_valid    (line_valid[c]),
        .line_more     (line_more[c]),
        .line_ready    (line_ready[c]),
        .line_mask     (line_mask[32*c +: 32]),
        .line_count    (line_count[6*c +: 6]),
        .line_pos      (line_pos[2*c +: 2]),
        .line_next_pos (line_next_pos[2*c +: 2]),
        .accept_valid  (accept_valid),
        .accept_ctx    (accept_ctx),
        .group_valid   (group_valid),
        .group_ctx     (group_ctx),
        .group_row     (group_row),
        .adv_valid     (adv_valid),
        .adv_ctx       (adv_ctx),
        .adv_lines     (adv_lines),
        .rw_addr       (rw_addr[42*c +: 42]),
        .rw_left       (rw_left[3*c +: 3]),
        .rw_data_left  (rw_data_left[3*c +: 3]),
        .rw_first      (rw_first[c]),
        .rw_pos        (rw_pos[2*c +: 2]),
        .rw_start_hw   (rw_start_hw[5*c +: 5]),
        .rw_end_hw     (rw_end_hw[5*c +: 5]),
        .rw_pad_hw     (rw_pad_hw[6*c +: 6]),
        .rw_slot       (rw_slot[6*c +: 6]),
        .rw_attr       (rw_attr[11*c +: 11])
      );
    end
  endgenerate

  // LINE ALLOCATION
  wire [1:0]   alloc_valid;
  wire [19:0]  alloc_line;
  wire [63:0]  alloc_mask;
  wire [11:0]  alloc_count;
  wire [1:0]   alloc_ready;

  wire         free_valid;
  wire [7:0]   free_row;
  wire [3:0]   free_ctx;

  line_alloc #(
    .NUM_STREAMS (NS)
  ) u_line_alloc (
    .clk          (clk_core),
    .rst          (rst_alloc),
    .scan_en      (scan_en),
    .line_valid   (line_valid),
    .line_more    (line_more),
    .line_next_pos(line_next_pos),
    .line_ready   (line_ready),
    .line_mask    (line_mask),
    .line_count   (line_count),
    .line_pos     (line_pos),
    .alloc_valid  (alloc_valid),
    .alloc_line   (alloc_line),
    .alloc_mask   (alloc_mask),
    .alloc_count  (alloc_count),
    .alloc_ready  (alloc_ready),
    .accept_valid (accept_valid),
    .accept_ctx   (accept_ctx),
    .group_valid  (group_valid),
    .group_ctx    (group_ctx),
    .group_row    (group_row),
    .free_valid   (free_valid),
    .free_row     (free_row),
    .free_ctx     (free_ctx)
  );

  // READ ISSUE
  wire         tag_wr_valid;
  wire [7:0]   tag_wr_id;
  wire [63:0]  tag_wr_data;
  wire [1:0]   tag_rd_next;
  wire         id_release_valid;
  wire [7:0]   id_release_id;

  wire         ar_valid;
  wire         ar_ready;
  wire [47:0]  ar_addr;
  wire [7:0]   ar_id;
  wire [7:0]   ar_len;
  wire [10:0]  ar_attr;

  rd_issue #(
    .NUM_STREAMS (NS)
  ) u_rd_issue (
    .clk              (clk_core),
    .rst              (rst_issue),
    .scan_en          (scan_en),
    .src_valid        (src_valid),
    .src_more         (src_more),
    .src_last         (src_last),
    .src_ready        (src_ready),
    .src_addr         (src_addr),
    .src_tag          (src_tag),
    .src_attr         (ctx_attr),
    .tag_wr_valid     (tag_wr_valid),
    .tag_wr_id        (tag_wr_id),
    .tag_wr_data      (tag_wr_data),
    .tag_rd_next      (tag_rd_next),
    .id_release_valid (id_release_valid),
    .id_release_id    (id_release_id),
    .ar_valid         (ar_valid),
    .ar_ready         (ar_ready),
    .ar_addr          (ar_addr),
    .ar_id            (ar_id),
    .ar_len           (ar_len),
    .ar_attr          (ar_attr)
  );

  // READ PORT
  wire         rbeat_valid;
  wire [511:0] rbeat_data;
  wire [7:0]   rbeat_id;
  wire [1:0]   rbeat_resp;
  wire         rbeat_last;
  wire         r_credit_ok;

  axi_rd_port u_axi_rd_port (
    .clk         (clk_core),
    .rst         (rst_both),
    .rst_next    (both_next),
    .core_reset  (rst_core),
    .core_reset_seen (core_reset_read),
    .scan_en     (scan_en),
    .ar_in_valid (ar_valid),
    .ar_in_ready (ar_ready),
    .ar_in_addr  (ar_addr),
    .ar_in_id    (ar_id),
    .ar_in_len   (ar_len),
    .ar_in_attr  (ar_attr),
    .rbeat_valid (rbeat_valid),
    .rbeat_data  (rbeat_data),
    .rbeat_id    (rbeat_id),
    .rbeat_resp  (rbeat_resp),
    .rbeat_last  (rbeat_last),
    .r_credit_ok (r_credit_ok),
    .axr_araddr  (axr_araddr),
    .axr_arid    (axr_arid),
    .axr_arlen   (axr_arlen),
    .axr_arsize  (axr_arsize),
    .axr_arburst (axr_arburst),
    .axr_arcache (axr_arcache),
    .axr_arprot  (axr_arprot),
    .axr_arqos   (axr_arqos),
    .axr_arvalid (axr_arvalid),
    .axr_arready (axr_arready),
    .axr_rdata   (axr_rdata),
    .axr_rid     (axr_rid),
    .axr_rresp   (axr_rresp),
    .axr_rlast   (axr_rlast),
    .axr_rvalid  (axr_rvalid),
    .axr_rready  (axr_rready)
  );

  // REORDER BUFFER
  wire [31:0]   rdy_query_row;
  wire [31:0]   rdy_query_next;
  wire          rdy_query_load;
  wire [3:0]    rdy_query_hit;
  wire [3:0]    ret_valid;
  wire [31:0]   ret_row;
  wire [15:0]   ret_ctx;
  wire [3:0]    ret_ready;
  wire [3:0]    ret_data_valid;
  wire [2047:0] ret_data;
  wire [127:0]  ret_mask;
  wire [3:0]    ret_fail;

  rob #(
    .NUM_STREAMS (NS)
  ) u_rob (
    .clk              (clk_core),
    .rst              (rst_rob),
    .scan_en          (scan_en),
    .rbeat_valid      (rbeat_valid),
    .rbeat_data       (rbeat_data),
    .rbeat_id         (rbeat_id),
    .rbeat_resp       (rbeat_resp),
    .rbeat_last       (rbeat_last),
    .r_credit_ok      (r_credit_ok),
    .tag_wr_valid     (tag_wr_valid),
    .tag_wr_id        (tag_wr_id),
    .tag_wr_data      (tag_wr_data),
    .tag_rd_next      (tag_rd_next),
    .id_release_valid (id_release_valid),
    .id_release_id    (id_release_id),
    .alloc_valid      (alloc_valid),
    .alloc_line       (alloc_line),
    .alloc_mask       (alloc_mask),
    .alloc_count      (alloc_count),
    .alloc_ready      (alloc_ready),
    .rdy_query_row    (rdy_query_row),
    .rdy_query_next   (rdy_query_next),
    .rdy_query_load   (rdy_query_load),
    .rdy_query_hit    (rdy_query_hit),
    .ret_valid        (ret_valid),
    .ret_row          (ret_row),
    .ret_ctx          (ret_ctx),
    .ret_ready        (ret_ready),
    .ret_data_valid   (ret_data_valid),
    .ret_data         (ret_data),
    .ret_mask         (ret_mask),
    .ret_fail         (ret_fail)
  );

  // RETIREMENT
  wire         wb_valid;
  wire [41:0]  wb_addr;
  wire [1:0]   wb_len;
  wire [5:0]   wb_slot;
  wire [3:0]   wb_ctx;
  wire         wb_ctx_last;
  wire [2:0]   wb_rob_lines;
  wire [1:0]   wb_bank0;
  wire [4:0]   wb_lo_hw;
  wire [4:0]   wb_hi_hw;
  wire [5:0]   wb_pad_hw;
  wire [10:0]  wb_attr;
  wire         wb_credit;
  wire [3:0]   line_credit;

  retire #(
    .NUM_STREAMS (NS),
    .LINE_DEPTH  (LINE_DEPTH),
    .BURST_DEPTH (BURST_DEPTH)
  ) u_retire (
    .clk           (clk_core),
    .rst           (rst_retire),
    .scan_en       (scan_en),
    .group_valid   (group_valid),
    .group_ctx     (group_ctx),
    .group_row     (group_row),
    .rw_addr       (rw_addr),
    .rw_left       (rw_left),
    .rw_data_left  (rw_data_left),
    .rw_first      (rw_first),
    .rw_pos        (rw_pos),
    .rw_start_hw   (rw_start_hw),
    .rw_end_hw     (rw_end_hw),
    .rw_pad_hw     (rw_pad_hw),
    .rw_slot       (rw_slot),
    .rw_attr       (rw_attr),
    .adv_valid     (adv_valid),
    .adv_ctx       (adv_ctx),
    .adv_lines     (adv_lines),
    .rdy_query_row (rdy_query_row),
    .rdy_query_next (rdy_query_next),
    .rdy_query_load (rdy_query_load),
    .rdy_query_hit (rdy_query_hit),
    .ret_valid     (ret_valid),
    .ret_row       (ret_row),
    .ret_ctx       (ret_ctx),
    .ret_ready     (ret_ready),
    .free_valid    (free_valid),
    .free_row      (free_row),
    .free_ctx      (free_ctx),
    .wb_valid      (wb_valid),
    .wb_addr       (wb_addr),
    .wb_len        (wb_len),
    .wb_slot       (wb_slot),
    .wb_ctx        (wb_ctx),
    .wb_ctx_last   (wb_ctx_last),
    .wb_rob_lines  (wb_rob_lines),
    .wb_bank0      (wb_bank0),
    .wb_lo_hw      (wb_lo_hw),
    .wb_hi_hw      (wb_hi_hw),
    .wb_pad_hw     (wb_pad_hw),
    .wb_attr       (wb_attr),
    .wb_credit     (wb_credit),
    .line_credit   (line_credit)
  );

  // WRITE MASTER
  wire         aw_valid;
  wire         aw_ready;
  wire [47:0]  aw_addr;
  wire [7:0]   aw_id;
  wire [7:0]   aw_len;
  wire [10:0]  aw_attr;
  wire         w_valid;
  wire         w_ready;
  wire [511:0] w_data;
  wire [63:0]  w_strb;
  wire         w_last;

  wr_master #(
    .NUM_STREAMS (NS),
    .LINE_DEPTH  (LINE_DEPTH),
    .BURST_DEPTH (BURST_DEPTH)
  ) u_wr_master (
    .clk              (clk_core),
    .rst              (rst_write),
    .scan_en          (scan_en),
    .wb_valid         (wb_valid),
    .wb_addr          (wb_addr),
    .wb_len           (wb_len),
    .wb_slot          (wb_slot),
    .wb_ctx           (wb_ctx),
    .wb_ctx_last      (wb_ctx_last),
    .wb_rob_lines     (wb_rob_lines),
    .wb_bank0         (wb_bank0),
    .wb_lo_hw         (wb_lo_hw),
    .wb_hi_hw         (wb_hi_hw),
    .wb_pad_hw        (wb_pad_hw),
    .wb_attr          (wb_attr),
    .wb_credit        (wb_credit),
    .line_credit      (line_credit),
    .ret_data_valid   (ret_data_valid),
    .ret_data         (ret_data),
    .ret_mask         (ret_mask),
    .ret_fail         (ret_fail),
    .aw_valid         (aw_valid),
    .aw_ready         (aw_ready),
    .aw_addr          (aw_addr),
    .aw_id            (aw_id),
    .aw_len           (aw_len),
    .aw_attr          (aw_attr),
    .w_valid          (w_valid),
    .w_ready          (w_ready),
    .w_data           (w_data),
    .w_strb           (w_strb),
    .w_last           (w_last),
    .ctx_done_valid   (ctx_done_valid),
    .ctx_done_ctx     (ctx_done_ctx),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .fail_valid       (fail_valid),
    .fail_slot        (fail_slot)
  );

  // WRITE PORT
  axi_wr_port u_axi_wr_port (
    .clk         (clk_core),
    .rst         (rst_both),
    .rst_next    (both_next),
    .core_reset  (rst_core),
    .core_reset_seen (core_reset_write),
    .scan_en     (scan_en),
    .aw_in_valid (aw_valid),
    .aw_in_ready (aw_ready),
    .aw_in_addr  (aw_addr),
    .aw_in_id    (aw_id),
    .aw_in_len   (aw_len),
    .aw_in_attr  (aw_attr),
    .w_in_valid  (w_valid),
    .w_in_ready  (w_ready),
    .w_in_data   (w_data),
    .w_in_strb   (w_strb),
    .w_in_last   (w_last),
    .b_out_valid (b_valid),
    .b_out_id    (b_id),
    .b_out_resp  (b_resp),
    .axw_awaddr  (axw_awaddr),
    .axw_awid    (axw_awid),
    .axw_awlen   (axw_awlen),
    .axw_awsize  (axw_awsize),
    .axw_awburst (axw_awburst),
    .axw_awcache (axw_awcache),
    .axw_awprot  (axw_awprot),
    .axw_awqos   (axw_awqos),
    .axw_awvalid (axw_awvalid),
    .axw_awready (axw_awready),
    .axw_wdata   (axw_wdata),
    .axw_wstrb   (axw_wstrb),
    .axw_wlast   (axw_wlast),
    .axw_wvalid  (axw_wvalid),
    .axw_wready  (axw_wready),
    .axw_bid     (axw_bid),
    .axw_bresp   (axw_bresp),
    .axw_bvalid  (axw_bvalid),
    .axw_bready  (axw_bready)
  );

endmodule
