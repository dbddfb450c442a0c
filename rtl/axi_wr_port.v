// AXI write master port layer with register slices and the drain after a core reset.
module axi_wr_port (
  input  wire         clk,
  input  wire         rst,          // both resets together
  input  wire         rst_next,     // rst in the next cycle
  input  wire         core_reset,   // core reset level, from its synchronizer
  output reg          core_reset_seen,
  input  wire         scan_en,

  // AW from the write master
  input  wire         aw_in_valid,
  output wire         aw_in_ready,
  input  wire [47:0]  aw_in_addr,
  input  wire [7:0]   aw_in_id,
  input  wire [7:0]   aw_in_len,
  input  wire [10:0]  aw_in_attr,   // {qos, prot, cache}

  // W from the write master, whose ready follows the fabric's in the same cycle
  input  wire         w_in_valid,
  output wire         w_in_ready,
  input  wire [511:0] w_in_data,
  input  wire [63:0]  w_in_strb,
  input  wire         w_in_last,

  // B responses, never held back
  output reg          b_out_valid,
  output reg  [7:0]   b_out_id,
  output reg  [1:0]   b_out_resp,

  // Pins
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
  output wire         axw_bready
);

  // The handshake outputs are cleared one cycle ahead of the combined reset,
  // so they fall with it and still come straight from flops. BREADY is high
  // exactly while the block is not in a combined reset.
  reg aw_offer;
  reg w_offer;
  reg b_take;

  assign axw_awvalid = aw_offer;
  assign axw_wvalid  = w_offer;
  assign axw_bready  = b_take;

  assign axw_awsize  = 3'd6;
  assign axw_awburst = 2'b01;

  // CORE RESET LEVEL
  // The synchronizer's output rises at any point of the cycle, so the drain,
  // both slices and the B capture read it through two flops of this clock,
  // and every flop and clock gate among them sees it from the same edge. The
  // units behind this port take their reset from the same flop.
  reg core_reset_meta;

  always @(posedge clk) begin
    core_reset_meta <= core_reset;
    core_reset_seen <= core_reset_meta;
  end

  // HANDSHAKES AT THE PINS
  wire aw_fire = axw_awvalid & axw_awready;
  wire b_fire  = axw_bvalid & axw_bready;

  // ACCEPTED AW LENGTHS
  // One entry per AW taken at the pins whose W burst has not finished at the
  // pins. The head entry also counts the beats already sent.
  reg [1:0] len_queue [0:7];
  reg [3:0] queue_wr;
  reg [3:0] queue_rd;
  reg [1:0] beats_sent;

  wire [3:0] queue_count = queue_wr - queue_rd;
  wire       queue_empty = (queue_count == 4'd0);
  wire [1:0] head_len    = len_queue[queue_rd[2:0]];

  wire queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (aw_fire | rst),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always @(posedge queue_clk) begin
    if (aw_fire)
      len_queue[queue_wr[2:0]] <= axw_awlen[1:0];
  end

  // The counts are formed for both values of the fabric's ready, which then
  // only chooses, at the flops.
  wire       pop_on_ready = w_offer & axw_wlast & ~queue_empty;
  wire [3:0] queue_wr_idle = rst ? 4'd0 : queue_wr;
  wire [3:0] queue_wr_ready = rst ? 4'd0 : (aw_offer ? queue_wr + 4'd1 : queue_wr);
  wire [3:0] queue_rd_idle = rst ? 4'd0 : queue_rd;
  wire [3:0] queue_rd_ready = rst ? 4'd0 : (pop_on_ready ? queue_rd + 4'd1 : queue_rd);
  wire [1:0] beats_idle = rst ? 2'd0 : beats_sent;
  wire [1:0] beats_ready = (rst | pop_on_ready) ? 2'd0 : (w_offer ? beats_sent + 2'd1 : beats_sent);

  always @(posedge clk) begin
    queue_wr   <= axw_awready ? queue_wr_ready : queue_wr_idle;
    queue_rd   <= axw_wready ? queue_rd_ready : queue_rd_idle;
    beats_sent <= axw_wready ? beats_ready : beats_idle;
  end

  // OUTSTANDING WRITES
  // Counted from registered handshakes, so the fabric's ready only reaches
  // a flop here.
  reg [9:0] outstanding;   // AW accepted, B not yet taken
  reg       aw_fire_seen;
  reg       b_fire_seen;

  always @(posedge clk) begin
    if (rst) begin
      aw_fire_seen <= 1'b0;
      b_fire_seen  <= 1'b0;
    end else begin
      aw_fire_seen <= aw_fire;
      b_fire_seen  <= b_fire;
    end
  end

  wire count_up   = aw_fire_seen;
  wire count_down = b_fire_seen & (outstanding != 10'd0);

  always @(posedge clk) begin
    if (rst)
      outstanding <= 10'd0;
    else if (count_up & ~count_down)
      outstanding <= outstanding + 10'd1;
    else if (count_down & ~count_up)
      outstanding <= outstanding - 10'd1;
  end

  // DRAIN STATE
  reg drain;
  reg aw_skid_valid;
  reg w_full;          // a beat sits in the W output flops, offered or not

  wire drain_done = ~core_reset_seen & ~aw_offer & ~w_full & queue_empty & ~aw_fire_seen &
                    (outstanding == 10'd0);

  always @(posedge clk) begin
    if (rst)
      drain <= 1'b0;
    else if (core_reset_seen)
      drain <= 1'b1;
    else if (drain_done)
      drain <= 1'b0;
  end

  // AW SLICE
  // The length queue must take every AW that can still reach the pins.
  wire aw_room = (queue_count < 4'd6) & (outstanding < 10'd1020);

  assign aw_in_ready = ~aw_skid_valid & ~drain & ~core_reset_seen & aw_room;

  wire aw_in_fire = aw_in_valid & aw_in_ready;

  // An AW is kept as {id, length, attributes, line address}. Bursts are at
  // most four beats and IDs are queue slots, so the upper bits of both are
  // zero.
  wire [60:0] aw_in_word = {aw_in_id[5:0], aw_in_len[1:0], aw_in_attr, aw_in_addr[47:6]};
  reg  [60:0] aw_skid_word;
  reg  [60:0] aw_pins_n;

  // The output register loads from the skid or the input whenever it is
  // free, and the skid fills only while an offer waits.
  wire aw_next_word = (aw_skid_valid & ~core_reset_seen) | (aw_in_fire & ~aw_skid_valid);
  wire aw_offer_idle = ~(rst | rst_next) & (aw_offer | aw_next_word);
  wire aw_offer_ready = ~(rst | rst_next) & aw_next_word;
  wire aw_skid_idle = ~(rst | core_reset_seen) & aw_offer & (aw_skid_valid | aw_in_fire);

  always @(posedge clk) begin
    aw_offer      <= axw_awready ? aw_offer_ready : aw_offer_idle;
    aw_skid_valid <= ~axw_awready & aw_skid_idle;
  end

  wire aw_out_clk;
  wire aw_skid_clk;

  clock_gate u_aw_out_gate (
    .clk         (clk),
    .enable      ((aw_next_word & (~aw_offer | axw_awready)) | rst),
    .test_enable (scan_en),
    .gated_clk   (aw_out_clk)
  );

  // The pin registers hold the complement of their outputs, since the flops
  // drive only an inverted output. The data select comes from flops alone;
  // the late ready only reaches the clock gate.
  always @(posedge aw_out_clk) begin
    aw_pins_n <= ~(aw_skid_valid ? aw_skid_word : aw_in_word);
  end

  assign axw_awaddr  = {~aw_pins_n[41:0], 6'd0};
  assign axw_awcache = ~aw_pins_n[45:42];
  assign axw_awprot  = ~aw_pins_n[48:46];
  assign axw_awqos   = ~aw_pins_n[52:49];
  assign axw_awlen   = {6'd0, ~aw_pins_n[54:53]};
  assign axw_awid    = {2'd0, ~aw_pins_n[60:55]};

  clock_gate u_aw_skid_gate (
    .clk         (clk),
    .enable      ((aw_in_fire & aw_offer & ~axw_awready) | rst),
    .test_enable (scan_en),
    .gated_clk   (aw_skid_clk)
  );

  always @(posedge aw_skid_clk) begin
    aw_skid_word <= aw_in_word;
  end

  // W SLICE
  // One register at the pins. The write master keeps each beat until this
  // register takes it, so no skid copy of the data is needed, and the
  // fabric's ready reaches only this slice's control and the write master's
  // beat queue. The oldest beat is offered only once the fabric has taken
  // its AW, so no W beat precedes its AW. A beat that was never offered is
  // dropped by a core reset.
  wire w_open = ~drain & ~core_reset_seen;

  assign w_in_ready = (~w_full & w_open) | (w_offer & w_open & axw_wready);

  // In a drain the port sends the beats still owed itself, with no strobes,
  // one at a time once the offered beat has gone.
  wire w_fill_zero = drain & ~w_full & ~queue_empty;
  wire w_zero_last = (beats_sent == head_len);

  // The next states are formed for each value of the late readies, which
  // choose last. The oldest beat may be offered when its AW has been taken,
  // in this cycle or before.
  wire w_load_idle = w_in_valid & ~w_full & w_open;
  wire w_load_ready = w_in_valid & (~w_full | w_offer) & w_open;
  wire w_hold = w_full & ~(core_reset_seen & ~w_offer);
  wire w_full_idle = ~rst & (w_full ? w_hold : (w_load_idle | w_fill_zero));
  wire w_full_ready = ~rst & ((~w_full | w_offer) ? (w_load_ready | w_fill_zero) : w_hold);
  wire w_owner_idle = ~queue_empty;
  wire w_owner_ready = (queue_count > 4'd1) | ((queue_count == 4'd1) & ~pop_on_ready);
  wire w_offer_idle = w_full_idle & ~rst_next & (w_owner_idle | aw_offer);
  wire w_offer_ready = w_full_ready & ~rst_next & (w_owner_ready | aw_offer);
  wire w_offer_alone_idle = w_full_idle & ~rst_next & w_owner_idle;
  wire w_offer_alone_ready = w_full_ready & ~rst_next & w_owner_ready;

  always @(posedge clk) begin
    w_full  <= axw_wready ? w_full_ready : w_full_idle;
    w_offer <= axw_awready ? (axw_wready ? w_offer_ready : w_offer_idle)
                           : (axw_wready ? w_offer_alone_ready : w_offer_alone_idle);
  end

  // One gate for each quarter of the beat. A single gate behind 580 flops sat
  // 180 ps ahead of the mean clock arrival, which left the path from
  // axw_wready to its enable 22 ps short at SS.
  // The beat is held as complements, like the AW.
  reg wlast_n;

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_w_lane
      wire        lane_clk;
      reg [127:0] data_n;
      reg [15:0]  strb_n;

      clock_gate u_w_out_gate (
        .clk         (clk),
        .enable      ((w_load_ready & axw_wready) | w_load_idle | w_fill_zero | rst),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always @(posedge lane_clk) begin
        if (drain) begin
          data_n <= {128{1'b1}};
          strb_n <= {16{1'b1}};
        end else begin
          data_n <= ~w_in_data[128*lane +: 128];
          strb_n <= ~w_in_strb[16*lane +: 16];
        end
      end

      if (lane == 0) begin : g_last
        always @(posedge lane_clk) begin
          if (drain)
            wlast_n <= ~w_zero_last;
          else
            wlast_n <= ~w_in_last;
        end
      end

      assign axw_wdata[128*lane +: 128] = ~data_n;
      assign axw_wstrb[16*lane +: 16]   = ~strb_n;
    end
  endgenerate

  assign axw_wlast = ~wlast_n;

  // B CAPTURE
  always @(posedge clk) begin
    b_take <= ~rst_next;
  end

  always @(posedge clk) begin
    if (rst)
      b_out_valid <= 1'b0;
    else
      b_out_valid <= b_fire & ~drain & ~core_reset_seen;
  end

  wire b_clk;

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_fire | rst),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always @(posedge b_clk) begin
    b_out_id   <= axw_bid;
    b_out_resp <= axw_bresp;
  end

endmodule
