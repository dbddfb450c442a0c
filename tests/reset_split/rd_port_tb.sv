`timescale 1ns/1ps

module rd_port_tb;

  localparam real PERIOD = 0.714;
  localparam real AHEAD  = 0.020;      // early level ahead of the clock edge
  localparam real SKEW   = 0.040;      // late copy behind the early one
  localparam      WIDTH  = `SPLIT_WIDTH;
  localparam      BURSTS = 64;
  localparam      NEVER  = 1 << 30;
  localparam      ACT    = 3;          // the port has acted by this edge of the reset

  localparam MUST_DELIVER = 0;
  localparam MAY_DELIVER  = 1;
  localparam MUST_DROP    = 2;

  reg clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  reg             rst = 1'b1;
  reg             rst_next = 1'b1;
  reg             core_reset = 1'b0;
  reg             core_reset_late = 1'b0;
  reg [WIDTH-1:0] split_select = '0;

  integer cycle = 0;
  integer reset_edge = NEVER;          // first edge that sees the early level
  integer fresh_from = BURSTS;         // first burst offered after the reset

  always @(posedge clk) cycle <= cycle + 1;

  integer errors = 0;
  string  trial_name;

  task automatic fail(input string text);
    errors++;
    if (errors <= 12)
      $display("ERROR %s at %0t ps: %s", trial_name, $time, text);
  endtask

  function automatic [511:0] beat_data(input integer burst, input integer beat);
    beat_data = {16{burst[7:0], beat[7:0], 16'h5AC3}};
  endfunction

  // READ ISSUE MODEL
  // Its reset is four flops behind the core reset, so it still offers at the
  // edge from which the port must refuse.
  reg  [3:0]  issue_rst = 4'b0000;
  reg  [1:0]  burst_len [0:BURSTS-1];
  reg         handed [0:BURSTS-1];
  integer     burst_count = 0;
  integer     next_ar = 0;

  always @(posedge clk) issue_rst <= {issue_rst[2:0], core_reset};

  wire        ar_in_valid = ~issue_rst[3] & ~rst & (next_ar < burst_count);
  wire [47:0] ar_in_addr  = 48'(next_ar + 1) << 12;
  wire [7:0]  ar_in_id    = 8'(next_ar);
  wire [7:0]  ar_in_len   = {6'd0, burst_len[next_ar % BURSTS]};
  wire        ar_in_ready;

  always @(posedge clk) begin
    if (issue_rst[3])
      next_ar <= burst_count;
    else if (ar_in_valid && ar_in_ready) begin
      if (core_reset && cycle >= reset_edge + ACT)
        fail($sformatf("AR of burst %0d taken from read issue at edge %0d of the core reset",
                       next_ar, cycle - reset_edge));
      handed[next_ar] <= 1'b1;
      next_ar <= next_ar + 1;
    end
  end

  // RETURN PATH CREDIT
  // No credit while the return path is in reset, so owed beats are taken only by the drain.
  reg  credit = 1'b1;
  wire r_credit_ok = credit & ~issue_rst[3];

  // FABRIC
  reg          arready = 1'b1;
  reg          rvalid = 1'b0;
  reg  [511:0] rdata = '0;
  reg  [7:0]   rid = 8'd0;
  reg          rlast = 1'b0;
  integer      ready_pattern = 0;
  integer      latency = 4;

  wire [47:0]  araddr;
  wire [7:0]   arid;
  wire [7:0]   arlen;
  wire         arvalid;
  wire         rready;
  wire         rbeat_valid;
  wire [511:0] rbeat_data;
  wire [7:0]   rbeat_id;
  wire [1:0]   rbeat_resp;
  wire         rbeat_last;

  always @(posedge clk) begin
    case (ready_pattern)
      1: begin
        arready <= (cycle % 4) == 3;
        credit  <= (cycle % 3) != 0;
      end
      2: begin
        arready <= (cycle % 5) != 2;
        credit  <= 1'b1;
      end
      default: begin
        arready <= 1'b1;
        credit  <= 1'b1;
      end
    endcase
  end

  axi_rd_port_split dut (
    .clk             (clk),
    .rst             (rst),
    .rst_next        (rst_next),
    .core_reset      (core_reset),
    .core_reset_late (core_reset_late),
    .split_select    (split_select),
    .scan_en         (1'b0),
    .ar_in_valid     (ar_in_valid),
    .ar_in_ready     (ar_in_ready),
    .ar_in_addr      (ar_in_addr),
    .ar_in_id        (ar_in_id),
    .ar_in_len       (ar_in_len),
    .ar_in_attr      (11'h2A5),
    .rbeat_valid     (rbeat_valid),
    .rbeat_data      (rbeat_data),
    .rbeat_id        (rbeat_id),
    .rbeat_resp      (rbeat_resp),
    .rbeat_last      (rbeat_last),
    .r_credit_ok     (r_credit_ok),
    .axr_araddr      (araddr),
    .axr_arid        (arid),
    .axr_arlen       (arlen),
    .axr_arsize      (),
    .axr_arburst     (),
    .axr_arcache     (),
    .axr_arprot      (),
    .axr_arqos       (),
    .axr_arvalid     (arvalid),
    .axr_arready     (arready),
    .axr_rdata       (rdata),
    .axr_rid         (rid),
    .axr_rresp       (2'b00),
    .axr_rlast       (rlast),
    .axr_rvalid      (rvalid),
    .axr_rready      (rready)
  );

  // PIN CHECKS AND R BEATS
  // Beats taken at the pins are queued for the return path monitor with what
  // may happen to them. Beats taken before the port must have acted may go
  // either way.
  typedef struct {
    integer burst;
    integer beat;
    integer last;
    integer fate;
  } taken_beat;

  taken_beat delivery [$];
  integer    pin_next_ar = 0;
  integer    r_queue [$];
  integer    r_len [$];
  integer    r_due [$];
  integer    r_beat = 0;
  reg        ar_waiting = 1'b0;
  reg [63:0] ar_waiting_word;

  always @(posedge clk) begin
    if (!rst && !rst_next) begin
      // An offer is held, unchanged, until its handshake.
      if (ar_waiting && (!arvalid || {araddr, arid, arlen} != ar_waiting_word))
        fail("AR offer changed before its handshake");
      ar_waiting <= arvalid & ~arready;
      ar_waiting_word <= {araddr, arid, arlen};

      if (arvalid && !ar_waiting && (araddr >> 12) > fresh_from && r_queue.size() != 0)
        fail($sformatf("AR of burst %0d offered after the reset while burst %0d still owes R beats",
                       (araddr >> 12) - 1, r_queue[0]));

      // Every AR taken is answered, a wrong one too, so that the port can drain.
      if (arvalid && arready) begin
        automatic integer burst = (araddr >> 12) - 1;
        if (burst < pin_next_ar || burst >= burst_count)
          fail($sformatf("AR of burst %0d out of order or repeated", burst));
        else if (!handed[burst])
          fail($sformatf("AR of burst %0d at the pins that read issue never saw taken", burst));
        else if (arlen != {6'd0, burst_len[burst]} || arid != 8'(burst))
          fail($sformatf("AR of burst %0d has length %0d, id %0d", burst, arlen, arid));
        else
          pin_next_ar <= burst + 1;
        r_queue.push_back(burst);
        r_len.push_back(arlen);
        r_due.push_back(cycle + latency);
      end

      if (rvalid && !rready && r_queue[0] < fresh_from && cycle > reset_edge + ACT)
        fail($sformatf("R beat %0d of burst %0d, owed since before the reset, held off",
                       r_beat, r_queue[0]));

      if (rvalid && rready) begin
        automatic taken_beat taken;
        taken.burst = r_queue[0];
        taken.beat = r_beat;
        taken.last = r_len[0];
        if (taken.burst >= fresh_from || cycle < reset_edge)
          taken.fate = MUST_DELIVER;
        else if (cycle < reset_edge + ACT)
          taken.fate = MAY_DELIVER;
        else
          taken.fate = MUST_DROP;
        delivery.push_back(taken);
        if (rlast) begin
          void'(r_queue.pop_front());
          void'(r_len.pop_front());
          void'(r_due.pop_front());
          r_beat = 0;
        end else
          r_beat++;
      end

      // Next beat, held until taken
      if (r_queue.size() != 0 && cycle + 1 >= r_due[0]) begin
        rvalid <= 1'b1;
        rid    <= 8'(r_queue[0]);
        rdata  <= beat_data(r_queue[0], r_beat);
        rlast  <= r_beat == r_len[0];
      end else
        rvalid <= 1'b0;
    end else begin
      ar_waiting <= 1'b0;
      rvalid <= 1'b0;
    end
  end

  // RETURN PATH MONITOR
  function automatic bit delivered(input taken_beat taken);
    return taken.fate != MUST_DROP && rbeat_id == 8'(taken.burst) &&
           rbeat_data == beat_data(taken.burst, taken.beat) && rbeat_resp == 2'b00 &&
           rbeat_last == (taken.beat == taken.last);
  endfunction

  always @(posedge clk) begin
    if (!rst && rbeat_valid === 1'b1) begin
      while (delivery.size() != 0 && delivery[0].fate != MUST_DELIVER && !delivered(delivery[0]))
        void'(delivery.pop_front());
      if (delivery.size() != 0 && delivered(delivery[0]))
        void'(delivery.pop_front());
      else
        fail($sformatf("return path got beat %0d of burst %0d, which is out of order, repeated or owed to the drain",
                       rbeat_data[503:496], rbeat_id));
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
    next_ar <= 0;
    pin_next_ar <= 0;
    reset_edge = NEVER;
    fresh_from = BURSTS;
    r_beat = 0;
    r_queue.delete();
    r_len.delete();
    r_due.delete();
    delivery.delete();
    for (int i = 0; i < BURSTS; i++)
      handed[i] = 1'b0;
    repeat (4) @(posedge clk);
    rst_next <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
  endtask

  task automatic trial(input integer offset, input integer pattern);
    integer waited;
    trial_name = $sformatf("ready pattern %0d, reset at cycle %0d", pattern, offset);
    ready_pattern = pattern;
    latency = pattern == 2 ? 60 : pattern == 1 ? 6 : 4;
    split_edges = 0;
    start_clean();

    // Twenty bursts of one to four beats
    for (int i = 0; i < 20; i++)
      burst_len[i] <= 2'((i * 3 + 1) % 4);
    burst_count <= 20;

    repeat (offset) @(posedge clk);
    #(PERIOD - AHEAD) core_reset = 1'b1;
    reset_edge = cycle;
    #(SKEW) core_reset_late = 1'b1;

    // Held for 32 ns, then released at an edge as the synchronizer does
    repeat (45) @(posedge clk);
    core_reset <= 1'b0;
    #(SKEW) core_reset_late = 1'b0;
    repeat (5) @(posedge clk);

    // A fresh four-beat burst once read issue is out of reset
    fresh_from = burst_count;
    burst_len[burst_count] <= 2'd3;
    burst_count <= burst_count + 1;
    @(posedge clk);

    waited = 0;
    while (waited < 600 && !(pin_next_ar == burst_count && r_queue.size() == 0 && !rvalid)) begin
      @(posedge clk);
      waited++;
    end
    repeat (3) @(posedge clk);
    if (waited == 600)
      fail($sformatf("port hung: %0d of %0d AR at the pins, %0d bursts owe R beats",
                     pin_next_ar, burst_count, r_queue.size()));
    foreach (delivery[i])
      if (delivery[i].fate == MUST_DELIVER) begin
        fail($sformatf("beat %0d of burst %0d never reached the return path",
                       delivery[i].beat, delivery[i].burst));
        break;
      end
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

    for (int pattern = 0; pattern < 3; pattern++)
      for (int offset = 1; offset <= 16; offset++)
        trial(offset, pattern);

    if (errors == 0)
      $display("SPLIT PASS");
    else
      $display("SPLIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #60000;
    $display("SPLIT FAIL watchdog");
    $finish;
  end

endmodule
