`timescale 1ns/1ps

module wr_port_tb;

  localparam real PERIOD = 0.714;
  localparam real AHEAD  = 0.020;      // early level ahead of the clock edge
  localparam real SKEW   = 0.040;      // late copy behind the early one
  localparam      WIDTH  = `SPLIT_WIDTH;
  localparam      BURSTS = 8;

  reg clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  reg             rst = 1'b1;
  reg             rst_next = 1'b1;
  reg             core_reset = 1'b0;
  reg             core_reset_late = 1'b0;
  reg [WIDTH-1:0] split_select = '0;

  // WRITE MASTER MODEL
  // Its own reset is a flop behind the core reset, as in the block.
  reg         master_rst = 1'b0;
  reg  [1:0]  burst_len [0:BURSTS-1];
  integer     burst_count = 0;
  integer     next_aw = 0;
  integer     w_burst = 0;
  integer     w_beat = 0;

  always @(posedge clk) master_rst <= core_reset;

  function automatic [511:0] beat_data(input integer burst, input integer beat);
    beat_data = {16{burst[7:0], beat[7:0], 16'hA5C3}};
  endfunction

  wire        aw_in_valid = ~master_rst & ~rst & (next_aw < burst_count);
  wire [47:0] aw_in_addr  = 48'(next_aw + 1) << 12;
  wire [7:0]  aw_in_id    = 8'(next_aw % 64);
  wire [7:0]  aw_in_len   = {6'd0, burst_len[next_aw % BURSTS]};
  wire        w_in_valid  = ~master_rst & ~rst & (w_burst < next_aw);
  wire [511:0] w_in_data  = beat_data(w_burst, w_beat);
  wire        w_in_last   = (w_beat == burst_len[w_burst % BURSTS]);
  wire        aw_in_ready;
  wire        w_in_ready;

  always @(posedge clk) begin
    if (master_rst) begin
      next_aw <= burst_count;
      w_burst <= burst_count;
      w_beat  <= 0;
    end else begin
      if (aw_in_valid & aw_in_ready)
        next_aw <= next_aw + 1;
      if (w_in_valid & w_in_ready) begin
        if (w_in_last) begin
          w_burst <= w_burst + 1;
          w_beat  <= 0;
        end else
          w_beat <= w_beat + 1;
      end
    end
  end

  // FABRIC
  reg         awready = 1'b1;
  reg         wready = 1'b1;
  reg         bvalid = 1'b0;
  reg  [7:0]  bid = 8'd0;
  integer     ready_pattern = 0;
  integer     cycle = 0;

  wire [47:0]  awaddr;
  wire [7:0]   awid;
  wire [7:0]   awlen;
  wire         awvalid;
  wire [511:0] wdata;
  wire [63:0]  wstrb;
  wire         wlast;
  wire         wvalid;
  wire         bready;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ready_pattern == 1) begin
      awready <= (cycle % 4) != 1;
      wready  <= (cycle % 3) != 0;
    end else begin
      awready <= 1'b1;
      wready  <= 1'b1;
    end
  end

  axi_wr_port_split dut (
    .clk             (clk),
    .rst             (rst),
    .rst_next        (rst_next),
    .core_reset      (core_reset),
    .core_reset_late (core_reset_late),
    .split_select    (split_select),
    .scan_en         (1'b0),
    .aw_in_valid     (aw_in_valid),
    .aw_in_ready     (aw_in_ready),
    .aw_in_addr      (aw_in_addr),
    .aw_in_id        (aw_in_id),
    .aw_in_len       (aw_in_len),
    .aw_in_attr      (11'h2A5),
    .w_in_valid      (w_in_valid),
    .w_in_ready      (w_in_ready),
    .w_in_data       (w_in_data),
    .w_in_strb       ({64{1'b1}}),
    .w_in_last       (w_in_last),
    .b_out_valid     (),
    .b_out_id        (),
    .b_out_resp      (),
    .axw_awaddr      (awaddr),
    .axw_awid        (awid),
    .axw_awlen       (awlen),
    .axw_awsize      (),
    .axw_awburst     (),
    .axw_awcache     (),
    .axw_awprot      (),
    .axw_awqos       (),
    .axw_awvalid     (awvalid),
    .axw_awready     (awready),
    .axw_wdata       (wdata),
    .axw_wstrb       (wstrb),
    .axw_wlast       (wlast),
    .axw_wvalid      (wvalid),
    .axw_wready      (wready),
    .axw_bid         (bid),
    .axw_bresp       (2'b00),
    .axw_bvalid      (bvalid),
    .axw_bready      (bready)
  );

  // PIN CHECKS
  integer errors = 0;
  integer trial_errors = 0;
  string  trial_name;

  task automatic fail(input string text);
    trial_errors++;
    errors++;
    if (errors <= 12)
      $display("ERROR %s at %0t ps: %s", trial_name, $time, text);
  endtask

  integer pin_next_aw = 0;
  integer pin_queue [$];
  integer pin_beat = 0;
  integer b_queue [$];
  integer b_delay = 0;
  integer strobed_beats [0:BURSTS-1];
  reg     aw_waiting = 1'b0;
  reg     w_waiting = 1'b0;
  reg [63:0] aw_waiting_word;
  reg [575:0] w_waiting_word;

  always @(posedge clk) begin
    if (!rst && !rst_next) begin
      // An offer is held, unchanged, until its handshake.
      if (aw_waiting && (!awvalid || {awaddr, awid, awlen} != aw_waiting_word))
        fail("AW offer changed before its handshake");
      if (w_waiting && (!wvalid || {wdata, wstrb} != w_waiting_word))
        fail("W offer changed before its handshake");
      aw_waiting <= awvalid & ~awready;
      aw_waiting_word <= {awaddr, awid, awlen};
      w_waiting <= wvalid & ~wready;
      w_waiting_word <= {wdata, wstrb};

      if (awvalid && awready) begin
        automatic integer burst = (awaddr >> 12) - 1;
        if (burst < pin_next_aw || burst >= burst_count)
          fail($sformatf("AW of burst %0d out of order or repeated", burst));
        else if (awlen != {6'd0, burst_len[burst % BURSTS]} || awid != 8'(burst % 64))
          fail($sformatf("AW of burst %0d has length %0d, id %0d", burst, awlen, awid));
        else begin
          pin_next_aw <= burst + 1;
          pin_queue.push_back(burst);
        end
      end

      if (wvalid && wready) begin
        if (pin_queue.size() == 0)
          fail("W beat with no AW before it");
        else begin
          automatic integer burst = pin_queue[0];
          automatic integer len = burst_len[burst % BURSTS];
          if (wstrb != 0) begin
            if (wstrb != {64{1'b1}} || wdata != beat_data(burst, pin_beat))
              fail($sformatf("beat %0d of burst %0d carries other data or strobes", pin_beat, burst));
            strobed_beats[burst % BURSTS]++;
          end
          if (wlast != (pin_beat == len))
            fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", wlast, pin_beat, len + 1));
          if (pin_beat == len || wlast) begin
            void'(pin_queue.pop_front());
            b_queue.push_back(burst);
            pin_beat <= 0;
          end else
            pin_beat <= pin_beat + 1;
        end
      end
    end else begin
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
    end

    // B responses in AW order, two cycles after the last beat
    if (bvalid && bready)
      bvalid <= 1'b0;
    else if (!bvalid && b_queue.size() != 0) begin
      if (b_delay == 2) begin
        bvalid <= 1'b1;
        bid <= 8'(b_queue.pop_front() % 64);
        b_delay <= 0;
      end else
        b_delay <= b_delay + 1;
    end
  end

  // The early level must be high and the late copy low at the split edge.
  integer split_edges = 0;

  always @(posedge clk)
    if (core_reset !== core_reset_late)
      split_edges++;

  // TRIALS
  // Inputs change only through nonblocking assignments at an edge, as from flops.
  task automatic start_clean();
    @(posedge clk);
    rst <= 1'b1;
    rst_next <= 1'b1;
    burst_count <= 0;
    next_aw <= 0;
    w_burst <= 0;
    w_beat <= 0;
    pin_next_aw <= 0;
    pin_beat <= 0;
    pin_queue.delete();
    b_queue.delete();
    for (int i = 0; i < BURSTS; i++)
      strobed_beats[i] = 0;
    repeat (4) @(posedge clk);
    rst_next <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
  endtask

  task automatic trial(input integer offset, input integer pattern);
    integer waited;
    trial_name = $sformatf("ready pattern %0d, reset at cycle %0d", pattern, offset);
    trial_errors = 0;
    ready_pattern = pattern;
    split_edges = 0;
    start_clean();

    // Traffic: two, four, one and three beats
    burst_len[0] <= 2'd1;
    burst_len[1] <= 2'd3;
    burst_len[2] <= 2'd0;
    burst_len[3] <= 2'd2;
    burst_count <= 4;

    repeat (offset) @(posedge clk);
    #(PERIOD - AHEAD) core_reset = 1'b1;
    #(SKEW) core_reset_late = 1'b1;

    // Held for 32 ns, then released at an edge as the synchronizer does
    repeat (45) @(posedge clk);
    core_reset <= 1'b0;
    #(SKEW) core_reset_late = 1'b0;
    repeat (3) @(posedge clk);

    // A fresh four-beat burst once the master is out of reset
    burst_len[burst_count] <= 2'd3;
    burst_count <= burst_count + 1;
    @(posedge clk);

    waited = 0;
    while (waited < 600 && !(pin_next_aw == burst_count && pin_queue.size() == 0 &&
                              b_queue.size() == 0 && !bvalid)) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 600)
      fail($sformatf("port hung: %0d of %0d AW at the pins, %0d bursts open",
                     pin_next_aw, burst_count, pin_queue.size()));
    else if (strobed_beats[burst_count - 1] != 4)
      fail($sformatf("burst after the reset sent %0d of 4 beats with strobes",
                     strobed_beats[burst_count - 1]));
    if (split_edges != 1)
      fail($sformatf("the level was split at %0d edges, not one", split_edges));
  endtask

  initial begin
    integer split;
    string  mode;
    if (!$value$plusargs("split=%d", split)) split = -1;
    if (!$value$plusargs("mode=%s", mode)) mode = "late";
    if (split < 0)
      split_select = (mode == "late") ? '1 : '0;
    else if (mode == "late")
      split_select = WIDTH'(1) << split;
    else
      split_select = ~(WIDTH'(1) << split);

    for (int pattern = 0; pattern < 2; pattern++)
      for (int offset = 1; offset <= 22; offset++)
        trial(offset, pattern);

    if (errors == 0)
      $display("SPLIT PASS");
    else
      $display("SPLIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50000;
    $display("SPLIT FAIL watchdog");
    $finish;
  end

endmodule
