// AXI read master port layer with register slices and the drain after a core reset.
module axi_rd_port (
  input  wire         clk,
  input  wire         rst,          // both resets together
  input  wire         rst_next,     // rst in the next cycle
  input  wire         core_reset,   // core reset level, from its synchronizer
  output reg          core_reset_seen,
  input  wire         scan_en,

  // AR from read issue
  input  wire         ar_in_valid,
  output wire         ar_in_ready,
  input  wire [47:0]  ar_in_addr,
  input  wire [7:0]   ar_in_id,
  input  wire [7:0]   ar_in_len,
  input  wire [10:0]  ar_in_attr,   // {qos, prot, cache}

  // R beats to the return path
  output reg          rbeat_valid,
  output reg  [511:0] rbeat_data,
  output reg  [7:0]   rbeat_id,
  output reg  [1:0]   rbeat_resp,
  output reg          rbeat_last,
  input  wire         r_credit_ok,

  // Pins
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
  output wire         axr_rready
);

  // The handshake outputs are cleared one cycle ahead of the combined reset,
  // so they fall with it and still come straight from flops.
  reg ar_offer;
  reg r_take;

  assign axr_arvalid = ar_offer;
  assign axr_rready  = r_take;

  assign axr_arsize  = 3'd6;
  assign axr_arburst = 2'b01;

  // CORE RESET LEVEL
  // The synchronizer's output rises at any point of the cycle, so the drain,
  // the AR slice and the R capture read it through two flops of this clock,
  // and every flop and clock gate among them sees it from the same edge. The
  // units behind this port take their reset from the same flop.
  reg core_reset_meta;

  always @(posedge clk) begin
    core_reset_meta <= core_reset;
    core_reset_seen <= core_reset_meta;
  end

  // HANDSHAKES AT THE PINS
  wire ar_fire = axr_arvalid & axr_arready;
  wire r_fire  = axr_rvalid & axr_rready;

  // DRAIN STATE
  reg       drain;
  reg [8:0] outstanding;   // AR accepted, last R beat not yet taken
  reg       skid_valid;

  // Counted from registered handshakes, so the fabric's signals only reach
  // a flop here.
  reg ar_fire_seen;
  reg r_last_seen;

  always @(posedge clk) begin
    if (rst) begin
      ar_fire_seen <= 1'b0;
      r_last_seen  <= 1'b0;
    end else begin
      ar_fire_seen <= ar_fire;
      r_last_seen  <= r_fire & axr_rlast;
    end
  end

  wire drain_done = ~core_reset_seen & ~ar_offer & ~ar_fire_seen & (outstanding == 9'd0);

  always @(posedge clk) begin
    if (rst)
      drain <= 1'b0;
    else if (core_reset_seen)
      drain <= 1'b1;
    else if (drain_done)
      drain <= 1'b0;
  end

  wire count_up   = ar_fire_seen;
  wire count_down = r_last_seen & (outstanding != 9'd0);

  always @(posedge clk) begin
    if (rst)
      outstanding <= 9'd0;
    else if (count_up & ~count_down)
      outstanding <= outstanding + 9'd1;
    else if (count_down & ~count_up)
      outstanding <= outstanding - 9'd1;
  end

  // AR SLICE
  // The input side sees only flops, so arready never reaches read issue.
  // A core reset drops the skid entry, which was never offered at the pins,
  // and keeps the offered AR until the fabric takes it.
  assign ar_in_ready = ~skid_valid & ~drain & ~core_reset_seen;

  wire in_fire    = ar_in_valid & ar_in_ready;
  wire out_free   = ~ar_offer | ar_fire;
  wire load_skid  = out_free & skid_valid & ~core_reset_seen;
  wire load_in    = out_free & in_fire & ~skid_valid;
  wire fill_skid  = in_fire & ~out_free;

  // An AR is kept as {id, length, attributes, line address}. Bursts are at
  // most four beats, so the upper length bits are zero.
  wire [62:0] in_word = {ar_in_id, ar_in_len[1:0], ar_in_attr, ar_in_addr[47:6]};
  reg  [62:0] skid_word;
  reg  [62:0] pins_n;

  always @(posedge clk) begin
    if (rst | rst_next)
      ar_offer <= 1'b0;
    else if (out_free)
      ar_offer <= load_skid | load_in;
  end

  always @(posedge clk) begin
    if (rst | core_reset_seen)
      skid_valid <= 1'b0;
    else if (fill_skid)
      skid_valid <= 1'b1;
    else if (load_skid)
      skid_valid <= 1'b0;
  end

  wire ar_out_clk;
  wire ar_skid_clk;

  clock_gate u_ar_out_gate (
    .clk         (clk),
    .enable      (load_skid | load_in | rst),
    .test_enable (scan_en),
    .gated_clk   (ar_out_clk)
  );

  // The pin registers hold the complement of their outputs, since the flops
  // drive only an inverted output. The data select comes from flops alone;
  // the late ready only reaches the clock gate.
  always @(posedge ar_out_clk) begin
    pins_n <= ~(skid_valid ? skid_word : in_word);
  end

  assign axr_araddr  = {~pins_n[41:0], 6'd0};
  assign axr_arcache = ~pins_n[45:42];
  assign axr_arprot  = ~pins_n[48:46];
  assign axr_arqos   = ~pins_n[52:49];
  assign axr_arlen   = {6'd0, ~pins_n[54:53]};
  assign axr_arid    = ~pins_n[62:55];

  clock_gate u_ar_skid_gate (
    .clk         (clk),
    .enable      (fill_skid | rst),
    .test_enable (scan_en),
    .gated_clk   (ar_skid_clk)
  );

  always @(posedge ar_skid_clk) begin
    skid_word <= in_word;
  end

  // R CAPTURE
  // RREADY follows the return path's credit one cycle late. In a drain every
  // beat still owed is taken and dropped.
  always @(posedge clk) begin
    if (rst | rst_next)
      r_take <= 1'b0;
    else
      r_take <= drain | core_reset_seen | r_credit_ok;
  end

  always @(posedge clk) begin
    if (rst)
      rbeat_valid <= 1'b0;
    else
      rbeat_valid <= r_fire & ~drain & ~core_reset_seen;
  end

  wire r_clk;

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_fire | rst),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always @(posedge r_clk) begin
    rbeat_data <= axr_rdata;
    rbeat_id   <= axr_rid;
    rbeat_resp <= axr_rresp;
    rbeat_last <= axr_rlast;
  end

endmodule
