`timescale 1ns/1ps

module bowdene_dma_tb;

  import bench_pkg::*;

  // CLOCKS

  real core_period = 0.714;
  real reg_period = 4.0;
  logic clk_core = 0;
  logic clk_reg = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The offset keeps the two clocks apart at the start; the ratio (5.6) is not an integer.
  initial begin
    #1.37;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // DESIGN AND FABRIC

  logic rst_core_n = 1;
  logic rst_reg_n = 1;
  logic fabric_rst = 0;          // with the block's combined reset only

  logic [47:0]  axr_araddr;
  logic [7:0]   axr_arid;
  logic [7:0]   axr_arlen;
  logic [2:0]   axr_arsize;
  logic [1:0]   axr_arburst;
  logic [3:0]   axr_arcache;
  logic [2:0]   axr_arprot;
  logic [3:0]   axr_arqos;
  logic         axr_arvalid;
  logic         axr_arready;
  logic [511:0] axr_rdata;
  logic [7:0]   axr_rid;
  logic [1:0]   axr_rresp;
  logic         axr_rlast;
  logic         axr_rvalid;
  logic         axr_rready;

  logic [47:0]  axw_awaddr;
  logic [7:0]   axw_awid;
  logic [7:0]   axw_awlen;
  logic [2:0]   axw_awsize;
  logic [1:0]   axw_awburst;
  logic [3:0]   axw_awcache;
  logic [2:0]   axw_awprot;
  logic [3:0]   axw_awqos;
  logic         axw_awvalid;
  logic         axw_awready;
  logic [511:0] axw_wdata;
  logic [63:0]  axw_wstrb;
  logic         axw_wlast;
  logic         axw_wvalid;
  logic         axw_wready;
  logic [7:0]   axw_bid;
  logic [1:0]   axw_bresp;
  logic         axw_bvalid;
  logic         axw_bready;

  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [9:2]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         reg_irq;
  logic [31:0]  scan_out;

  bowdene_dma dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (32'h0),
    .scan_out     (scan_out),
    .axr_araddr   (axr_araddr),
    .axr_arid     (axr_arid),
    .axr_arlen    (axr_arlen),
    .axr_arsize   (axr_arsize),
    .axr_arburst  (axr_arburst),
    .axr_arcache  (axr_arcache),
    .axr_arprot   (axr_arprot),
    .axr_arqos    (axr_arqos),
    .axr_arvalid  (axr_arvalid),
    .axr_arready  (axr_arready),
    .axr_rdata    (axr_rdata),
    .axr_rid      (axr_rid),
    .axr_rresp    (axr_rresp),
    .axr_rlast    (axr_rlast),
    .axr_rvalid   (axr_rvalid),
    .axr_rready   (axr_rready),
    .axw_awaddr   (axw_awaddr),
    .axw_awid     (axw_awid),
    .axw_awlen    (axw_awlen),
    .axw_awsize   (axw_awsize),
    .axw_awburst  (axw_awburst),
    .axw_awcache  (axw_awcache),
    .axw_awprot   (axw_awprot),
    .axw_awqos    (axw_awqos),
    .axw_awvalid  (axw_awvalid),
    .axw_awready  (axw_awready),
    .axw_wdata    (axw_wdata),
    .axw_wstrb    (axw_wstrb),
    .axw_wlast    (axw_wlast),
    .axw_wvalid   (axw_wvalid),
    .axw_wready   (axw_wready),
    .axw_bid      (axw_bid),
    .axw_bresp    (axw_bresp),
    .axw_bvalid   (axw_bvalid),
    .axw_bready   (axw_bready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .reg_irq      (reg_irq)
  );

  axi_read_slave u_read (
    .clk     (clk_core),
    .rst     (fabric_rst),
    .araddr  (axr_araddr),
    .arid    (axr_arid),
    .arlen   (axr_arlen),
    .arsize  (axr_arsize),
    .arburst (axr_arburst),
    .arcache (axr_arcache),
    .arprot  (axr_arprot),
    .arqos   (axr_arqos),
    .arvalid (axr_arvalid),
    .arready (axr_arready),
    .rdata   (axr_rdata),
    .rid     (axr_rid),
    .rresp   (axr_rresp),
    .rlast   (axr_rlast),
    .rvalid  (axr_rvalid),
    .rready  (axr_rready)
  );

  axi_write_slave u_write (
    .clk     (clk_core),
    .rst     (fabric_rst),
    .awaddr  (axw_awaddr),
    .awid    (axw_awid),
    .awlen   (axw_awlen),
    .awsize  (axw_awsize),
    .awburst (axw_awburst),
    .awcache (axw_awcache),
    .awprot  (axw_awprot),
    .awqos   (axw_awqos),
    .awvalid (axw_awvalid),
    .awready (axw_awready),
    .wdata   (axw_wdata),
    .wstrb   (axw_wstrb),
    .wlast   (axw_wlast),
    .wvalid  (axw_wvalid),
    .wready  (axw_wready),
    .bid     (axw_bid),
    .bresp   (axw_bresp),
    .bvalid  (axw_bvalid),
    .bready  (axw_bready)
  );

  // CORE-SIDE MONITORS

  longint unsigned watchdog_cycles = 200000;
  int both_low_edges = 0;
  int edges_since_combined = 1000;
  bit combined = 0;              // the combined reset has been taken, or may have been
  bit bready_reported = 0;
  longint unsigned last_progress = 0;
  bit checks_on = 0;
  realtime core_edge = 0;        // latest rising edge of clk_core

  // The combined reset is taken once both resets have been low for 40 core cycles, give or
  // take four for the synchronizers, and lasts until its synchronizer and tree release.
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_edge = $realtime;
    if (core_cycle == watchdog_cycles) begin
      $display("BENCH FAIL: watchdog, the run did not finish within %0d core cycles", watchdog_cycles);
      $finish;
    end

    if (!rst_core_n && !rst_reg_n) begin
      both_low_edges = both_low_edges + 1;
      if (both_low_edges >= 36)
        combined = 1;
      edges_since_combined = 0;
    end else begin
      both_low_edges = 0;
      edges_since_combined = edges_since_combined + 1;
      if (edges_since_combined > 16)
        combined = 0;
    end

    if (checks_on && both_low_edges >= 45 + 8 &&
        (axr_arvalid || axw_awvalid || axw_wvalid || axr_rready || axw_bready))
      fail($sformatf("AXI port active during both resets: arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d",
                     axr_arvalid, axw_awvalid, axw_wvalid, axr_rready, axw_bready));
    if (checks_on && !combined && axw_bready !== 1'b1 && !bready_reported) begin
      fail($sformatf("bready is low outside a combined reset (both resets low for %0d cycles)", both_low_edges));
      bready_reported = 1;
    end
    if (rst_core_n || rst_reg_n)
      bready_reported = 0;
    // A stalled block fails here instead of at the watchdog, which keeps hung runs short.
    if ((axr_arvalid && axr_arready) || (axr_rvalid && axr_rready) || (axw_awvalid && axw_awready) ||
        (axw_wvalid && axw_wready) || (axw_bvalid && axw_bready) || !work_pending())
      last_progress = core_cycle;
    if (checks_on && core_cycle - last_progress > 5000) begin
      $display("BENCH FAIL: core cycle %0d: no AXI handshake for 5000 cycles while %s waits", core_cycle,
               records[0].describe());
      $finish;
    end
    if (checks_on && rst_core_n && rst_reg_n &&
        ((axr_arvalid === 1'bx) || (axw_awvalid === 1'bx) || (axw_wvalid === 1'bx) || (axr_rready === 1'bx)))
      fail("AXI valid or ready unknown after reset");
  end

  // REGISTER PORT

  localparam int ANSWER_ACK = 0;
  localparam int ANSWER_ERR = 1;
  localparam int ANSWER_NONE = 2;

  localparam int ID = 'h000;
  localparam int CTRL = 'h004;
  localparam int STATUS = 'h008;
  localparam int FLUSHED = 'h00C;
  localparam int DESC0 = 'h010;
  localparam int PUSH = 'h030;
  localparam int QUEUED = 'h034;
  localparam int CPL = 'h038;
  localparam int POP = 'h03C;

  bit reg_pending = 0;
  bit reg_busy = 0;
  realtime reg_free_time = -1.0;  // a request may go out at once at this time
  bit reg_answered = 0;
  bit reg_answer_err = 0;
  bit [31:0] reg_answer_data = 0;
  int unsigned reg_resets = 0;
  longint unsigned reg_cycle = 0;
  int reg_low_edges = 0;

  // Rising edges of clk_reg since rst_reg_n rose, this one included. The register
  // domain leaves reset on the fourth or fifth, and serves requests from the fifth.
  int reg_high_edges = 0;
  bit reg_dropped = 0;
  bit reg_judged = 0;            // the first reset has acted on an edge

  always @(posedge clk_reg) begin
    reg_cycle <= reg_cycle + 1;
    reg_low_edges <= rst_reg_n ? 0 : reg_low_edges + 1;
    reg_high_edges = rst_reg_n ? reg_high_edges + 1 : 0;
    if (reg_low_edges >= 1)
      reg_judged = 1;
    if (reg_judged) begin
      if (reg_ack === 1'bx || reg_err === 1'bx)
        fail("reg_ack or reg_err unknown");
      if (reg_ack && reg_err)
        fail("reg_ack and reg_err in one cycle");
      // A strobe launched before a register reset can still show on the first edge in it,
      // where the requester is in reset as well and takes no answer.
      if ((reg_ack || reg_err) && rst_reg_n) begin
        if (!reg_pending) begin
          fail("register answer with no request outstanding");
        end else begin
          reg_pending = 0;
          reg_answered = 1;
          reg_answer_err = reg_err;
          reg_answer_data = reg_rdata;
        end
      end
      if (reg_low_edges >= 2 && (reg_ack || reg_err || reg_irq))
        fail("register port answers or interrupts during the register reset");
    end
    if (!rst_reg_n || reg_high_edges < 5) begin
      reg_pending = 0;
      if (reg_req && reg_high_edges == 4)
        fail("bench: request sampled on the fourth edge after the register reset, where the outcome is open");
      reg_dropped = reg_req;
    end else if (reg_req) begin
      reg_pending = 1;
      reg_dropped = 0;
    end
  end

  // Inputs change a little after the edge, because the simulator may commit a task's
  // non-blocking assignment before the design samples it at the same edge.
  real drive_delay = 0.2;

  // One access; answer is ANSWER_NONE when a register reset cut it off. With now set,
  // the request goes out at once instead of after the next edge.
  task automatic reg_access(input bit write, input int offset, input bit [31:0] data, output int answer,
                            output bit [31:0] rdata, input bit now = 0);
    int unsigned resets;
    int waited;
    if (!now && $realtime != reg_free_time) begin
      @(posedge clk_reg);
      #(drive_delay);
    end
    reg_req = 1;
    reg_we = write;
    reg_addr = offset[9:2];
    reg_wdata = data;
    resets = reg_resets;
    reg_answered = 0;
    reg_busy = 1;
    @(posedge clk_reg);
    #(drive_delay);
    reg_req = 0;
    reg_we = 0;
    reg_wdata = 0;
    answer = ANSWER_NONE;
    rdata = 0;
    waited = 0;
    if (reg_dropped) begin
      reg_busy = 0;
      return;
    end
    forever begin
      if (reg_answered) begin
        answer = reg_answer_err ? ANSWER_ERR : ANSWER_ACK;
        rdata = reg_answer_data;
        reg_answered = 0;
        if (trace_reg)
          $display("%0d %s 0x%03h 0x%08h: %s 0x%08h", core_cycle, write ? "write" : "read", offset, data,
                   answer == ANSWER_ERR ? "err" : "ack", rdata);
        if ((write || answer == ANSWER_ERR) && rdata != 0 && !(write && offset == PUSH && rdata[31:8] == 0))
          fail($sformatf("register 0x%03h: %s answer carries reg_rdata 0x%08h", offset,
                         answer == ANSWER_ERR ? "error" : "write", rdata));
        break;
      end
      if (reg_resets != resets) begin
        if (trace_reg)
          $display("%0d %s 0x%03h 0x%08h: cut off", core_cycle, write ? "write" : "read", offset, data);
        break;
      end
      if (waited > 4000) begin
        fail($sformatf("register 0x%03h %s got no answer", offset, write ? "write" : "read"));
        break;
      end
      @(posedge clk_reg);
      #(drive_delay);
      waited++;
    end
    reg_busy = 0;
    reg_free_time = $realtime;
  endtask

  task automatic reg_write(input int offset, input bit [31:0] data, output int answer);
    bit [31:0] rdata;
    reg_access(1, offset, data, answer, rdata);
  endtask

  task automatic reg_read(input int offset, output bit [31:0] data, output int answer);
    reg_access(0, offset, 0, answer, data);
  endtask

  task automatic expect_read(input int offset, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] data;
    int answer;
    reg_read(offset, data, answer);
    if (answer != ANSWER_ACK)
      fail($sformatf("%s: read of 0x%03h answered %s", what, offset, answer == ANSWER_ERR ? "reg_err" : "nothing"));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, offset, data & mask, expected & mask));
  endtask

  task automatic expect_answer(input bit write, input int offset, input int expected, input string what);
    bit [31:0] data;
    int answer;
    reg_access(write, offset, 0, answer, data);
    if (answer != expected)
      fail($sformatf("%s: %s of 0x%03h answered %0d, expected %0d", what, write ? "write" : "read", offset, answer,
                     expected));
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // SOFTWARE VIEW

  int queued_count = 0;          // acknowledged pushes less acknowledged pops
  int flushed_expected = 0;
  bit [31:0] ctrl_value = 0;
  bit [31:0] shadow [8];
  bit resets_in_play = 0;        // reg_err from core registers is then allowed
  dma_desc cut_push = null;      // push cut off by a register reset
  int seq_skips = 0;             // refused pushes that may have used a sequence number
  bit cut_pop = 0;
  int poll_gap = 6;

  initial
    foreach (shadow[i])
      shadow[i] = 0;

  function automatic void software_full_reset();
    seq_skips = 0;
    cut_push = null;
    cut_pop = 0;
  endfunction

  function automatic void software_reg_reset();
    ctrl_value = 0;
    flushed_expected = 0;
    foreach (shadow[i])
      shadow[i] = 0;
  endfunction

  // A write answered just before a register reset is undone by it, so the shadow
  // only keeps writes with no reset since they started.
  task automatic stage(dma_desc desc);
    int unsigned resets;
    int answer;
    do begin
      resets = reg_resets;
      for (int i = 0; i < 8; i++)
        if (shadow[i] != desc.bits[32*i +: 32]) begin
          reg_write(DESC0 + 4 * i, desc.bits[32*i +: 32], answer);
          if (answer == ANSWER_ACK && reg_resets == resets)
            shadow[i] = desc.bits[32*i +: 32];
          else if (answer == ANSWER_ERR)
            fail($sformatf("write of DESC%0d answered reg_err", i));
        end
    end while (resets != reg_resets);
  endtask

  function automatic void reject(dma_desc desc);
    if (desc.ar_count != 0 || desc.aw_count != 0)
      fail($sformatf("%s was not queued, yet it made AXI traffic", desc.describe()));
    desc.state = REJECTED;
  endfunction

  task automatic push(dma_desc desc, output int answer, input bit now = 0);
    bit [31:0] data;
    int unsigned epoch;
    int unsigned full;
    if (desc.index < 0)
      add_desc(desc);
    if (!now)
      stage(desc);
    epoch = core_epoch;
    full = full_resets;
    desc.epoch = core_epoch;
    desc.state = UNKNOWN;
    reg_access(1, PUSH, 0, answer, data, now);
    if (answer == ANSWER_ACK && seq_skips > 0) begin
      for (int skip = 1; skip <= seq_skips; skip++)
        if (data[7:0] == next_seq[7:0] + skip[7:0])
          next_seq = (next_seq + skip) % 256;
      seq_skips = 0;
    end
    if (answer == ANSWER_ACK && cut_push != null) begin
      if (data[7:0] == next_seq[7:0] + 8'd1) begin
        cut_push.seq = next_seq;
        next_seq = (next_seq + 1) % 256;
        cut_push.state = PUSHED;
        records.push_back(cut_push);
        queued_count++;
      end else begin
        reject(cut_push);
      end
      cut_push = null;
    end
    case (answer)
      ANSWER_ACK: begin
        if (data[7:0] != next_seq[7:0] || data[31:8] != 0) begin
          fail($sformatf("PUSH of %s answered 0x%08h, expected sequence number %0d", desc.describe(), data,
                         next_seq));
          next_seq = data[7:0];
        end
        desc.seq = next_seq;
        next_seq = (next_seq + 1) % 256;
        if (epoch == core_epoch) begin
          desc.state = PUSHED;
          records.push_back(desc);
          queued_count++;
        end else if (full == full_resets) begin
          flushed_expected++;
        end
      end
      ANSWER_ERR: begin
        reject(desc);
        if (resets_in_play)
          seq_skips++;
      end
      default: begin
        if (!resets_in_play)
          fail("PUSH got no answer");
        cut_push = desc;
      end
    endcase
  endtask

  task automatic pop(output int answer);
    bit [31:0] data;
    int unsigned epoch;
    int unsigned full;
    epoch = core_epoch;
    full = full_resets;
    reg_access(1, POP, 0, answer, data);
    if (answer == ANSWER_ACK) begin
      if (epoch != core_epoch) begin
        if (full == full_resets)
          flushed_expected--;
      end else if (records.size() == 0) begin
        fail("POP acknowledged with nothing queued");
      end else begin
        records[0].state = POPPED;
        void'(records.pop_front());
        queued_count--;
      end
    end else if (answer == ANSWER_NONE) begin
      cut_pop = 1;
    end
  endtask

  // Reads CPL; got is set when it showed the record of the oldest queued descriptor.
  task automatic read_record(output bit got, output int answer);
    bit [31:0] data;
    int unsigned epoch;
    dma_desc desc;
    got = 0;
    epoch = core_epoch;
    reg_read(CPL, data, answer);
    if (answer == ANSWER_ERR && !resets_in_play)
      fail("CPL read answered reg_err");
    if (answer != ANSWER_ACK || !data[31] || epoch != core_epoch)
      return;
    if (records.size() == 0) begin
      fail($sformatf("CPL shows record 0x%08h with nothing queued", data));
      return;
    end
    desc = records[0];
    if (desc.state == PUSHED) begin
      if (data[7:0] != desc.seq[7:0] || data[15:8] != desc.tag)
        fail($sformatf("CPL 0x%08h: expected the record of %s", data, desc.describe()));
      else
        desc.check_complete(data[17:16]);
      desc.state = DONE;
    end else if (desc.state == DONE) begin
      if (data[7:0] != desc.seq[7:0] || data[15:8] != desc.tag || data[17:16] != desc.expected_status())
        fail($sformatf("CPL 0x%08h changed for %s", data, desc.describe()));
    end else begin
      fail($sformatf("CPL 0x%08h while the oldest queued %s is %s", data, desc.describe(), desc.state.name()));
    end
    got = 1;
  endtask

  // Reads CPL and pops the record if there is one.
  task automatic service(output bit got);
    int answer;
    read_record(got, answer);
    if (!got)
      return;
    if (ctrl_value[0] && !resets_in_play) begin
      wait_reg(4);
      if (reg_irq !== 1'b1)
        fail("reg_irq is low while a completion record waits and CTRL bit 0 is set");
    end
    if (chance(10) && !resets_in_play)
      expect_read(STATUS, 32'h2, 32'h3, "STATUS with a record waiting");
    pop(answer);
    if (answer != ANSWER_ACK && !resets_in_play)
      fail("POP of a waiting record not acknowledged");
  endtask

  task automatic run_descs(dma_desc list [$], input int max_queued, input longint unsigned timeout_cycles);
    int next;
    int answer;
    bit got;
    longint unsigned start;
    next = 0;
    start = core_cycle;
    while (next < list.size() || records.size() > 0) begin
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("%0d descriptors still queued after %0d core cycles; oldest is %s", records.size(),
                       timeout_cycles, records.size() > 0 ? records[0].describe() : "none"));
        break;
      end
      if (next < list.size() && queued_count < max_queued) begin
        push(list[next], answer);
        if (answer != ANSWER_ACK)
          fail($sformatf("PUSH of %s answered %0d", list[next].describe(), answer));
        next++;
        if (records.size() > 0 && chance(30)) begin
          service(got);
        end
      end else begin
        service(got);
        if (!got)
          wait_reg(poll_gap);
      end
    end
  endtask

  task automatic drain_records(input longint unsigned timeout_cycles);
    dma_desc none [$];
    run_descs(none, 64, timeout_cycles);
  endtask

  // DESCRIPTOR BUILDERS

  longint unsigned region_next = 64'h0000_A5C3_0001_0000;

  // Regions start on 4 KB plus shift and are kept apart, so every burst belongs to one descriptor.
  function automatic longint unsigned allocate(longint unsigned bytes, longint unsigned shift);
    longint unsigned base;
    region_next = (region_next + 64'hFFF) & ~64'hFFF;
    base = region_next + shift;
    region_next = base + bytes + 64 * random_range(2, 20);
    return base;
  endfunction

  function automatic void random_attributes(dma_desc desc);
    desc.tag = random32();
    desc.cache = random32();
    desc.prot = random32();
    desc.qos = random32();
  endfunction

  function automatic dma_desc make_convert(string name, int opcode, bit fp32, int src_order, int dst_order,
                                           longint unsigned b, longint unsigned s, longint unsigned h,
                                           longint unsigned d, longint unsigned src_shift,
                                           longint unsigned dst_shift);
    dma_desc desc;
    longint unsigned size;
    desc = new();
    desc.name = name;
    desc.opcode = opcode;
    desc.fp32 = fp32;
    desc.src_order = src_order;
    desc.dst_order = dst_order;
    desc.b = b;
    desc.s = s;
    desc.h = h;
    desc.d = d;
    size = b * s * h * d * (fp32 ? 4 : 2);
    desc.src_base = allocate(size, src_shift);
    desc.dst_base = allocate(size, dst_shift);
    random_attributes(desc);
    desc.pack();
    return desc;
  endfunction

  function automatic dma_desc make_unpack(string name, bit fp32, longint unsigned h, longint unsigned d,
                                          longint unsigned seq_offset, longint unsigned seq_len,
                                          longint unsigned pad_len, longint unsigned src_shift,
                                          longint unsigned dst_shift);
    dma_desc desc;
    longint unsigned token;
    desc = new();
    desc.name = name;
    desc.opcode = OP_UNPACK;
    desc.fp32 = fp32;
    desc.h = h;
    desc.d = d;
    desc.seq_offset = seq_offset;
    desc.seq_len = seq_len;
    desc.pad_len = pad_len;
    desc.b = random32();
    desc.s = random32();
    desc.src_order = random32() % 8;
    desc.dst_order = random32() % 8;
    token = h * d * (fp32 ? 4 : 2);
    desc.src_base = allocate((seq_offset + seq_len) * token, src_shift);
    desc.dst_base = allocate(pad_len * token, dst_shift);
    random_attributes(desc);
    desc.pack();
    return desc;
  endfunction

  // Invalid (opcode 3) and otherwise all zero but the tag, so it stages with one write.
  function automatic dma_desc invalid_desc(string name);
    dma_desc desc;
    desc = new();
    desc.name = name;
    desc.opcode = 3;
    desc.tag = random32();
    desc.pack();
    return desc;
  endfunction

  function automatic longint unsigned element_shift(bit fp32, int limit);
    return (random32() % limit) & (fp32 ? ~64'h3 : ~64'h1);
  endfunction

  function automatic dma_desc random_desc(string name, int max_bytes);
    int kind;
    bit fp32;
    longint unsigned dims [$];
    longint unsigned d;
    longint unsigned b;
    longint unsigned s;
    longint unsigned h;
    dims = '{1, 2, 3, 4, 5, 8, 12, 16, 24, 32, 33, 40, 48, 64, 72, 80, 96, 128};
    kind = random32() % 10;
    fp32 = random32() % 2;
    d = dims[random32() % dims.size()];
    if (kind < 2) begin
      longint unsigned seq_len;
      h = random_range(1, 3);
      seq_len = random_range(0, 12);
      while (seq_len > 1 && (seq_len + 6) * h * d * (fp32 ? 4 : 2) > max_bytes)
        seq_len = seq_len / 2;
      return make_unpack(name, fp32, h, d, random_range(0, 5), seq_len, seq_len + random_range(seq_len == 0, 6),
                         element_shift(fp32, 128), element_shift(fp32, 128));
    end
    b = random_range(1, 4);
    s = random_range(1, 5);
    h = random_range(1, 4);
    while (b * s * h * d * (fp32 ? 4 : 2) > max_bytes && b * s * h > 1) begin
      if (s > 1)
        s--;
      else if (b > 1)
        b--;
      else
        h--;
    end
    return make_convert(name, kind < 4 ? OP_DEINTERLEAVE : OP_CONVERT, fp32, random32() % 6, random32() % 6, b, s, h, d,
                        element_shift(fp32, 128), element_shift(fp32, 128));
  endfunction

  // RESETS

  task automatic assert_resets(input bit core, input bit regs);
    if (on_clock_edge($realtime))
      #0.003;
    if (trace_reg || trace_axi)
      $display("%0d reset asserted at %0t: core %0d, register %0d", core_cycle, $realtime, core, regs);
    if (core && regs) begin
      rst_core_n = 0;
      rst_reg_n = 0;
      take_combined_reset();
    end else if (core) begin
      rst_core_n = 0;
      on_core_reset();
      flushed_expected += queued_count;
      queued_count = 0;
    end else begin
      rst_reg_n = 0;
      software_reg_reset();
    end
    if (regs)
      reg_resets++;
  endtask

  // Both resets together for 32 ns or more reset the block and the fabric with it.
  function automatic void take_combined_reset();
    fabric_rst = 1;
    on_full_reset();
    software_reg_reset();
    software_full_reset();
    queued_count = 0;
  endfunction

  // The other reset is already low; together says whether the two stay low at once for 32 ns.
  task automatic assert_second_reset(input bit core, input bit together);
    if (on_clock_edge($realtime))
      #0.003;
    if (trace_reg || trace_axi)
      $display("%0d second reset asserted at %0t: core %0d, together %0d", core_cycle, $realtime, core, together);
    if (core)
      rst_core_n = 0;
    else
      rst_reg_n = 0;
    if (together) begin
      take_combined_reset();
    end else if (core) begin
      on_core_reset();
      queued_count = 0;
    end else begin
      software_reg_reset();
    end
    if (!core)
      reg_resets++;
  endtask

  task automatic release_one_reset(input bit core);
    if (on_clock_edge($realtime))
      #0.003;
    if (core)
      rst_core_n = 1;
    else
      rst_reg_n = 1;
    fabric_rst = 0;
  endtask

  task automatic release_resets();
    if (on_clock_edge($realtime))
      #0.003;
    if (trace_reg || trace_axi)
      $display("%0d resets released at %0t, both low for %0d core edges", core_cycle, $realtime, both_low_edges);
    rst_core_n = 1;
    rst_reg_n = 1;
    fabric_rst = 0;
  endtask

  // Waits until the next request would be sampled on the fifth edge after the register
  // reset rose, which is the first cycle after that reset ends.
  task automatic wait_first_reg_cycle();
    while (reg_high_edges < 4)
      @(posedge clk_reg);
    #(drive_delay);
  endtask

  // A reset edge that lands on a clock edge races the fabric models, so it is moved by 3 ps.
  function automatic bit on_clock_edge(realtime at);
    longint unsigned picoseconds;
    picoseconds = longint'(at * 1000.0);
    return picoseconds % longint'(core_period * 500.0) == 0 || (picoseconds - 1370) % 2000 == 0;
  endfunction

  task automatic wait_off_edge(input real delay);
    realtime target;
    target = $realtime + delay;
    if (on_clock_edge(target))
      target += 0.003;
    #(target - $realtime);
  endtask

  // Resolves a push or pop that a register reset cut off, from QUEUED.
  task automatic resolve_cut();
    bit [31:0] data;
    int answer;
    int expected;
    reg_read(QUEUED, data, answer);
    if (answer != ANSWER_ACK) begin
      fail("QUEUED read after a register reset not acknowledged");
      return;
    end
    expected = queued_count;
    if (cut_push != null && data == queued_count + 1) begin
      cut_push.seq = next_seq;
      next_seq = (next_seq + 1) % 256;
      cut_push.state = PUSHED;
      records.push_back(cut_push);
      queued_count++;
      expected = queued_count;
    end else if (cut_push != null) begin
      reject(cut_push);
    end
    if (cut_pop && data == queued_count - 1 && records.size() > 0 && records[0].state == DONE) begin
      records[0].state = POPPED;
      void'(records.pop_front());
      queued_count--;
      expected = queued_count;
    end
    if (data != expected)
      fail($sformatf("QUEUED is %0d after a cut-off access, expected %0d", data, expected));
    cut_push = null;
    cut_pop = 0;
  endtask

  task automatic wait_core_out_of_reset();
    bit [31:0] data;
    int answer;
    repeat (200) begin
      reg_read(STATUS, data, answer);
      if (answer == ANSWER_ACK && !data[0])
        return;
    end
    fail("STATUS bit 0 stays set after the core reset ended");
  endtask

  task automatic check_counts(input string what);
    expect_read(QUEUED, queued_count, 32'hFFFF_FFFF, what);
    expect_read(FLUSHED, flushed_expected, 32'hFFFF_FFFF, what);
  endtask

  // THROUGHPUT

  function automatic real window_rate(longint unsigned times [$], longint unsigned first, longint unsigned last);
    int count;
    count = 0;
    foreach (times[i])
      if (times[i] >= first && times[i] < last)
        count++;
    return last > first ? real'(count) / real'(last - first) : 0.0;
  endfunction

  // Steady-state window between the 15% and 85% points of the W beats.
  task automatic measure(output real read_rate, output real write_rate);
    longint unsigned first;
    longint unsigned last;
    read_rate = 0.0;
    write_rate = 0.0;
    if (w_times.size() < 20) begin
      fail($sformatf("only %0d W beats to measure", w_times.size()));
      return;
    end
    first = w_times[w_times.size() * 15 / 100];
    last = w_times[w_times.size() * 85 / 100];
    read_rate = window_rate(r_times, first, last);
    write_rate = window_rate(w_times, first, last);
  endtask

  task automatic start_recording();
    r_times.delete();
    w_times.delete();
    r_lines.delete();
    r_burst_beats.delete();
    r_owners.delete();
    w_lines.delete();
    w_owners.delete();
    record_times = 1;
  endtask

  // WORKLOAD WINDOWS

  function automatic int count_in(longint unsigned times [$], longint unsigned first, longint unsigned last);
    int count;
    count = 0;
    foreach (times[i])
      if (times[i] >= first && times[i] < last)
        count++;
    return count;
  endfunction

  // Cycles of [first, last) without a handshake, as ranges
  function automatic string idle_cycles(longint unsigned times [$], longint unsigned first, longint unsigned last);
    string text;
    longint unsigned cycle;
    longint unsigned gap_start;
    int next;
    text = "";
    next = 0;
    while (next < times.size() && times[next] < first)
      next++;
    cycle = first;
    while (cycle < last) begin
      if (next < times.size() && times[next] == cycle) begin
        next++;
        cycle++;
      end else begin
        gap_start = cycle;
        while (cycle < last && !(next < times.size() && times[next] == cycle))
          cycle++;
        if (cycle - gap_start == 1)
          text = {text, $sformatf(" %0d", gap_start)};
        else
          text = {text, $sformatf(" %0d-%0d", gap_start, cycle - 1)};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // Source lines that feed the data bytes of one destination line
  function automatic void line_sources(dma_desc desc, longint unsigned line, output longint unsigned sources [$]);
    longint unsigned first;
    longint unsigned last;
    longint unsigned source;
    bit padding;
    bit seen;
    sources.delete();
    first = line < desc.dst_base ? desc.dst_base : line;
    last = line + 64 > desc.dst_end() ? desc.dst_end() : line + 64;
    for (longint unsigned address = first; address < last; address += desc.esize) begin
      source = desc.source_of(address - desc.dst_base, padding) & ~64'h3F;
      if (padding)
        continue;
      seen = 0;
      foreach (sources[i])
        if (sources[i] == source)
          seen = 1;
      if (!seen)
        sources.push_back(source);
    end
  endfunction

  function automatic longint unsigned fetch_key(dma_desc desc, longint unsigned line);
    return (longint'(desc.index) << 42) | (line >> 6);
  endfunction

  // Facts of each recorded W beat and the chains of W lines
  bit w_start [$];                    // fed by a source line read twice, or holding bytes outside the source
  bit w_merged [$];                   // data from two or more source lines
  bit w_piece_start [$];              // merged start line at the head of its chain
  int w_chain [$];
  longint unsigned chain_first [$];   // cycles of the first and last W beat of each chain
  longint unsigned chain_last [$];
  longint unsigned chain_line [$];    // first line
  int chain_lines [$];
  dma_desc chain_owner [$];

  function automatic bit classify_w_lines();
    int fetches [longint unsigned];
    int chain_at [longint unsigned];  // chain whose next line this is
    longint unsigned sources [$];
    longint unsigned key;
    dma_desc desc;
    bit start;
    int chain;
    w_start.delete();
    w_merged.delete();
    w_piece_start.delete();
    w_chain.delete();
    chain_first.delete();
    chain_last.delete();
    chain_line.delete();
    chain_lines.delete();
    chain_owner.delete();
    if (w_lines.size() != w_times.size() || r_lines.size() != r_times.size() || w_times.size() == 0) begin
      fail($sformatf("workload windows: %0d W beats with %0d lines, %0d R beats with %0d lines recorded",
                     w_times.size(), w_lines.size(), r_times.size(), r_lines.size()));
      return 0;
    end

    // Fetches of each source line, per descriptor
    foreach (r_lines[i]) begin
      if (r_owners[i] == null) begin
        fail($sformatf("workload windows: R beat of line 0x%012h belongs to no descriptor", r_lines[i]));
        return 0;
      end
      key = fetch_key(r_owners[i], r_lines[i]);
      fetches[key] = fetches.exists(key) ? fetches[key] + 1 : 1;
    end

    foreach (w_lines[i]) begin
      desc = w_owners[i];
      if (desc == null) begin
        fail($sformatf("workload windows: W beat of line 0x%012h belongs to no descriptor", w_lines[i]));
        return 0;
      end
      line_sources(desc, w_lines[i], sources);
      start = 0;
      foreach (sources[j]) begin
        key = fetch_key(desc, sources[j]);
        if (!fetches.exists(key)) begin
          fail($sformatf("workload windows: line 0x%012h of %s takes data from source line 0x%012h, never read",
                         w_lines[i], desc.describe(), sources[j]));
          return 0;
        end
        if (fetches[key] > 1 || sources[j] < desc.src_lo || sources[j] + 64 > desc.src_hi)
          start = 1;
      end
      w_start.push_back(start);
      w_merged.push_back(sources.size() >= 2);

      // One context writes its lines in rising order, so a line right after a chain's last continues it.
      if (chain_at.exists(w_lines[i])) begin
        chain = chain_at[w_lines[i]];
        chain_at.delete(w_lines[i]);
        chain_last[chain] = w_times[i];
        chain_lines[chain]++;
        w_piece_start.push_back(0);
      end else begin
        chain = chain_first.size();
        chain_first.push_back(w_times[i]);
        chain_last.push_back(w_times[i]);
        chain_line.push_back(w_lines[i]);
        chain_lines.push_back(1);
        chain_owner.push_back(desc);
        w_piece_start.push_back(start && sources.size() >= 2);
      end
      chain_at[w_lines[i] + 64] = chain;
      w_chain.push_back(chain);
    end
    return 1;
  endfunction

  function automatic bit merged_line_in(int chain, longint unsigned first, longint unsigned last);
    foreach (w_times[i])
      if (w_chain[i] == chain && w_merged[i] && w_times[i] >= first && w_times[i] < last)
        return 1;
    return 0;
  endfunction

  // Settling time around the W beat of a start line, the spread of the write side's delay for the lines
  // around a piece start's extra read. The windows keep clear of it on both sides.
  localparam longint unsigned SETTLE_CYCLES = 38;

  // Idle W cycles owed to piece starts
  // A piece start needs one R beat beyond its lines, so it owes W one cycle, which shows wherever the
  // write side next runs out of lines, up to SETTLE_CYCLES before its start line or any time after.
  // Each idle W cycle pays the oldest piece start still owed.
  bit w_owed [longint unsigned];

  function automatic bit mark_owed_cycles();
    longint unsigned owes [$];
    int owed;
    int next_beat;
    int next_start;
    w_owed.delete();
    foreach (w_times[i])
      if (w_piece_start[i])
        owes.push_back(w_times[i] > SETTLE_CYCLES ? w_times[i] - SETTLE_CYCLES : 0);
    owed = 0;
    next_beat = 0;
    next_start = 0;
    for (longint unsigned cycle = w_times[0]; cycle <= w_times[w_times.size() - 1]; cycle++) begin
      while (next_start < owes.size() && owes[next_start] <= cycle) begin
        owed++;
        next_start++;
      end
      if (next_beat < w_times.size() && w_times[next_beat] == cycle) begin
        while (next_beat < w_times.size() && w_times[next_beat] == cycle)
          next_beat++;
      end else if (owed > 0) begin
        w_owed[cycle] = 1;
        owed--;
      end
    end
    if (owed > 0 || next_start < owes.size()) begin
      fail($sformatf("workload: %0d of %0d piece starts never cost W a cycle", owed + owes.size() - next_start,
                     owes.size()));
      return 0;
    end
    return 1;
  endfunction

  function automatic int owed_in(longint unsigned first, longint unsigned last);
    int count;
    count = 0;
    foreach (w_owed[cycle])
      if (cycle >= first && cycle < last)
        count++;
    return count;
  endfunction

  function automatic string owed_list(longint unsigned first, longint unsigned last);
    string text;
    text = "";
    foreach (w_owed[cycle])
      if (cycle >= first && cycle < last)
        text = {text, $sformatf(" %0d", cycle)};
    return text == "" ? " none" : text;
  endfunction

  longint unsigned steady_first [$];  // windows [first, last), in order and apart
  longint unsigned steady_last [$];
  int steady_chain_a [$];
  int steady_chain_b [$];

  // Runs of cycles that lie more than SETTLE_CYCLES from every W beat of a start line and between
  // the first and last W beats of each of two chains, each with a merged line inside. Runs of
  // different chain pairs that overlap or touch are joined.
  function automatic void find_steady_windows();
    longint unsigned bounds [$];
    longint unsigned run_first [$];
    longint unsigned run_last [$];
    int run_a [$];
    int run_b [$];
    int order [$];
    longint unsigned low;
    longint unsigned high;
    longint unsigned start;
    longint unsigned stop;
    int last_window;
    steady_first.delete();
    steady_last.delete();
    steady_chain_a.delete();
    steady_chain_b.delete();
    foreach (w_times[i])
      if (w_start[i])
        bounds.push_back(w_times[i]);

    // Candidate runs, one for each gap between start lines and each pair of chains
    for (int gap = 0; gap <= bounds.size(); gap++) begin
      low = gap == 0 ? 0 : bounds[gap - 1] + SETTLE_CYCLES + 1;
      high = gap == bounds.size() ? w_times[w_times.size() - 1] + 1 :
             bounds[gap] > SETTLE_CYCLES ? bounds[gap] - SETTLE_CYCLES : 0;
      if (high <= low)
        continue;
      for (int a = 0; a < chain_first.size(); a++)
        for (int b = a + 1; b < chain_first.size(); b++) begin
          start = low;
          if (chain_first[a] > start)
            start = chain_first[a];
          if (chain_first[b] > start)
            start = chain_first[b];
          stop = high;
          if (chain_last[a] + 1 < stop)
            stop = chain_last[a] + 1;
          if (chain_last[b] + 1 < stop)
            stop = chain_last[b] + 1;
          if (stop <= start || !merged_line_in(a, start, stop) || !merged_line_in(b, start, stop))
            continue;
          run_first.push_back(start);
          run_last.push_back(stop);
          run_a.push_back(a);
          run_b.push_back(b);
        end
    end

    // Joined in order of their first cycles
    foreach (run_first[i])
      order.push_back(i);
    order.sort() with (run_first[item]);
    foreach (order[k]) begin
      last_window = steady_first.size() - 1;
      if (last_window >= 0 && run_first[order[k]] <= steady_last[last_window]) begin
        if (run_last[order[k]] > steady_last[last_window])
          steady_last[last_window] = run_last[order[k]];
      end else begin
        steady_first.push_back(run_first[order[k]]);
        steady_last.push_back(run_last[order[k]]);
        steady_chain_a.push_back(run_a[order[k]]);
        steady_chain_b.push_back(run_b[order[k]]);
      end
    end
  endfunction

  // TESTS

  task automatic test_orders();
    dma_desc list [$];
    longint unsigned dims [6] = '{16, 24, 40, 8, 33, 64};
    fabric_random(ORDER_RANDOM, 4, 80, 15);
    for (int src = 0; src < 6; src++)
      for (int dst = 0; dst < 6; dst++) begin
        bit fp32;
        bit deinterleave;
        fp32 = (src + dst) % 2;
        deinterleave = (src + 2 * dst) % 3 == 0;
        list.push_back(make_convert($sformatf("%s %0d to %0d", deinterleave ? "deinterleave" : "convert", src, dst),
                                    deinterleave ? OP_DEINTERLEAVE : OP_CONVERT, fp32, src, dst, 2 + src % 2,
                                    3 - dst % 2, 1 + (src + dst) % 3, dims[(src + 2 * dst) % 6],
                                    element_shift(fp32, 192), element_shift(fp32, 192)));
      end
    run_descs(list, 12, 60000);
  endtask

  // Write rate when every row fetches its own source lines: sum(R / 64) / sum(ceil((o + R) / 64)).
  function automatic real stated_rate(dma_desc desc);
    longint unsigned row_bytes;
    longint unsigned rows;
    longint unsigned beats;
    longint unsigned offset;
    bit padding;
    row_bytes = desc.d * desc.esize;
    rows = desc.dst_size / row_bytes;
    beats = 0;
    for (longint unsigned row = 0; row < rows; row++) begin
      offset = desc.source_of(row * row_bytes, padding) & 63;
      beats += (offset + row_bytes + 63) / 64;
    end
    return real'(desc.dst_size) / 64.0 / real'(beats);
  endfunction

  task automatic rate_check(string name, longint unsigned d);
    dma_desc list [$];
    real read_rate;
    real write_rate;
    real stated;
    fabric_fixed(100, 10);
    list.push_back(make_convert(name, OP_CONVERT, 0, 1, 0, 2, 32, 8, d, 0, 0));
    stated = stated_rate(list[0]);
    start_recording();
    run_descs(list, 4, 30000);
    record_times = 0;
    measure(read_rate, write_rate);
    $display("rows: %s: %0.3f R beats and %0.3f W lines a cycle, stated W rate %0.3f", name, read_rate, write_rate,
             stated);
    if (write_rate < 0.8 * stated)
      fail($sformatf("%s: W rate %0.3f is below 0.8 of the stated %0.3f", name, write_rate, stated));
  endtask

  task automatic test_rows();
    dma_desc list [$];
    fabric_random(ORDER_INTERLEAVE, 4, 120, 20);
    list.push_back(make_convert("aligned BF16 rows", OP_CONVERT, 0, 1, 0, 2, 8, 4, 64, 0, 0));
    list.push_back(make_convert("aligned FP32 rows", OP_CONVERT, 1, 3, 5, 2, 4, 3, 16, 0, 0));
    list.push_back(make_convert("shifted copy, source +32", OP_CONVERT, 0, 0, 0, 1, 16, 4, 64, 32, 0));
    list.push_back(make_convert("shifted copy, destination +96", OP_CONVERT, 1, 4, 4, 2, 3, 4, 20, 0, 96));
    list.push_back(make_convert("shared lines D 72", OP_CONVERT, 0, 1, 0, 2, 4, 3, 72, 0, 0));
    list.push_back(make_convert("shared lines D 80", OP_CONVERT, 0, 2, 5, 2, 3, 4, 80, 0, 64));
    list.push_back(make_convert("short rows D 1", OP_CONVERT, 0, 0, 1, 2, 5, 3, 1, 62, 6));
    list.push_back(make_convert("short rows D 2", OP_CONVERT, 0, 1, 3, 2, 5, 3, 2, 62, 60));
    list.push_back(make_convert("short rows D 4", OP_CONVERT, 1, 5, 0, 3, 4, 2, 4, 48, 52));
    list.push_back(make_convert("short rows D 8", OP_CONVERT, 0, 3, 2, 2, 5, 3, 8, 56, 40));
    list.push_back(make_convert("short rows D 8 FP32", OP_CONVERT, 1, 0, 4, 2, 3, 3, 8, 48, 16));
    list.push_back(make_convert("short rows D 2 FP32", OP_DEINTERLEAVE, 1, 0, 0, 3, 5, 2, 2, 60, 4));
    list.push_back(make_convert("single row", OP_CONVERT, 0, 0, 0, 1, 1, 1, 8, 60, 10));
    list.push_back(make_convert("single context B 1", OP_CONVERT, 0, 1, 0, 1, 4, 2, 40, 22, 0));
    run_descs(list, 8, 80000);

    rate_check("rate D 80", 80);
    rate_check("rate D 72", 72);
    test_partial_head();
    test_aw_delay();
  endtask

  task automatic test_unpack();
    dma_desc list [$];
    dma_desc desc;
    fabric_random(ORDER_RANDOM, 4, 100, 15);
    list.push_back(make_unpack("37 of 40 tokens, D 80", 0, 1, 80, 1, 37, 40, 0, 0));
    list.push_back(make_unpack("D 64 aligned", 0, 2, 64, 3, 20, 32, 0, 0));
    list.push_back(make_unpack("D 64 shifted", 0, 1, 64, 5, 9, 16, 32, 64));
    list.push_back(make_unpack("FP32 D 80", 1, 1, 80, 2, 11, 13, 0, 20));
    list.push_back(make_unpack("padding only", 0, 1, 64, 0, 0, 5, 0, 0));
    list.push_back(make_unpack("no padding", 0, 3, 80, 4, 7, 7, 0, 0));
    list.push_back(make_unpack("FP32 D 64 odd start", 1, 2, 64, 1, 6, 9, 4, 12));
    list.push_back(make_unpack("split over contexts", 0, 8, 64, 1, 24, 30, 32, 0));
    list.push_back(make_unpack("D 80 padded, shifted destination", 0, 2, 80, 0, 5, 12, 0, 34));
    desc = make_convert("CONVERT with UNPACK fields set", OP_CONVERT, 0, 2, 1, 2, 2, 2, 24, 0, 0);
    desc.seq_offset = 16'hBEEF;
    desc.seq_len = 16'h1234;
    desc.pad_len = 16'h0001;
    desc.pack();
    list.push_back(desc);
    run_descs(list, 8, 80000);
  endtask

  task automatic test_reorder();
    dma_desc list [$];
    fabric_random(ORDER_INTERLEAVE, 1, 300, 30);
    for (int i = 0; i < 12; i++)
      list.push_back(random_desc($sformatf("interleaved %0d", i), 5000));
    run_descs(list, 16, 150000);
    list.delete();
    fabric_random(ORDER_RANDOM, 1, 200, 40);
    for (int i = 0; i < 8; i++)
      list.push_back(random_desc($sformatf("reordered %0d", i), 5000));
    run_descs(list, 16, 150000);

    // Short rows ending inside a quarter
    // Rows of eight halfwords start 8 bytes into a line, so each beat leaves two 16-byte quarters
    // partly written. A random return order without gaps keeps many such lines open together, and
    // the in-order pass after it writes the same pattern again.
    list.delete();
    fabric_random(ORDER_INTERLEAVE, 20, 80, 0);
    for (int i = 0; i < 2; i++)
      list.push_back(make_convert($sformatf("short rows, random return %0d", i), OP_CONVERT, 0, 1, 0, 2, 16, 16, 8, 0,
                                  8));
    run_descs(list, 4, 60000);
    list.delete();
    fabric_random(ORDER_FIFO, 300, 300, 0);
    for (int i = 0; i < 2; i++)
      list.push_back(make_convert($sformatf("short rows, in order %0d", i), OP_CONVERT, 0, 1, 0, 2, 16, 16, 8, 0, 8));
    run_descs(list, 4, 60000);

    // One write burst at a time
    // The write fabric takes an AW only once every W beat before it is in, and never stalls W,
    // so the later beats of each burst are offered while awready is low.
    list.delete();
    fabric_random(ORDER_RANDOM, 1, 60, 0);
    aw_after_w = 1;
    list.push_back(make_convert("one burst at a time, rows of 4 lines", OP_CONVERT, 0, 1, 0, 2, 4, 4, 128, 0, 0));
    list.push_back(make_convert("one burst at a time, rows of 2 lines", OP_CONVERT, 1, 0, 2, 2, 3, 2, 32, 0, 0));
    for (int i = 0; i < 4; i++)
      list.push_back(random_desc($sformatf("one burst at a time %0d", i), 3000));
    run_descs(list, 8, 60000);
  endtask

  task automatic test_lockstep();
    dma_desc list [$];
    fabric_fixed(60, 8);
    read_order = ORDER_ROTATE;
    list.push_back(make_convert("lockstep D 72", OP_CONVERT, 0, 2, 0, 8, 8, 4, 72, 0, 0));
    list.push_back(make_convert("lockstep D 80", OP_CONVERT, 0, 1, 0, 8, 4, 4, 80, 32, 0));
    list.push_back(make_convert("lockstep aligned", OP_CONVERT, 0, 1, 0, 8, 8, 4, 64, 0, 0));
    run_descs(list, 2, 60000);
    list.delete();
    fabric_random(ORDER_INTERLEAVE, 30, 60, 0);
    list.push_back(make_convert("interleaved D 72", OP_CONVERT, 0, 1, 0, 8, 8, 2, 72, 16, 0));
    run_descs(list, 2, 60000);
  endtask

  task automatic test_errors();
    dma_desc list [$];
    dma_desc desc;
    int answer;
    // A later descriptor that completes first shows no record while the oldest runs
    fabric_fixed(300, 10);
    desc = make_convert("long, before an invalid one", OP_CONVERT, 0, 1, 0, 2, 8, 4, 64, 0, 0);
    push(desc, answer);
    push(invalid_desc("invalid, behind a long one"), answer);
    wait_reg(8);
    expect_read(STATUS, 0, 32'h2, "STATUS while the oldest descriptor runs and a later one is complete");
    expect_read(CPL, 0, 32'h8000_0000, "CPL while the oldest descriptor runs and a later one is complete");
    if (reg_irq !== 1'b0)
      fail("reg_irq high while the oldest descriptor runs and a later one is complete");
    drain_records(20000);

    // R and B errors between clean descriptors
    fabric_random(ORDER_INTERLEAVE, 2, 150, 20);
    desc = make_convert("R errors, aligned rows", OP_CONVERT, 0, 1, 0, 2, 8, 2, 64, 0, 0);
    desc.r_error_percent = 8;
    list.push_back(desc);
    list.push_back(make_convert("clean after R errors", OP_CONVERT, 0, 0, 3, 2, 3, 2, 40, 6, 10));
    desc = make_unpack("R errors, shifted UNPACK", 0, 2, 64, 1, 12, 14, 32, 0);
    desc.r_error_percent = 10;
    list.push_back(desc);
    desc = make_convert("R errors, D 80 rows", OP_CONVERT, 0, 1, 0, 2, 4, 3, 80, 0, 0);
    desc.r_error_percent = 10;
    list.push_back(desc);
    desc = make_convert("R errors, FP32 short rows", OP_CONVERT, 1, 0, 2, 2, 3, 4, 4, 8, 0);
    desc.r_error_percent = 15;
    list.push_back(desc);
    desc = make_convert("B errors", OP_CONVERT, 0, 1, 0, 2, 4, 4, 64, 0, 0);
    desc.b_error_percent = 40;
    list.push_back(desc);
    list.push_back(make_convert("clean after B errors", OP_CONVERT, 1, 2, 0, 2, 2, 2, 24, 0, 0));
    desc = make_unpack("B errors, UNPACK", 1, 1, 64, 0, 8, 12, 0, 0);
    desc.b_error_percent = 50;
    list.push_back(desc);

    // Invalid descriptors
    desc = make_convert("opcode 3", OP_CONVERT, 0, 0, 0, 1, 2, 2, 8, 0, 0);
    desc.bits[1:0] = 3;
    list.push_back(desc);
    desc = make_convert("source order 6", OP_CONVERT, 0, 6, 0, 1, 2, 2, 8, 0, 0);
    list.push_back(desc);
    desc = make_convert("destination order 7", OP_DEINTERLEAVE, 0, 1, 7, 1, 2, 2, 8, 0, 0);
    list.push_back(desc);
    for (int bit_index = 10; bit_index < 16; bit_index += 5) begin
      desc = make_convert($sformatf("reserved bit %0d", bit_index), OP_CONVERT, 0, 0, 1, 1, 2, 2, 8, 0, 0);
      desc.bits[bit_index] = 1;
      list.push_back(desc);
    end
    desc = make_convert("reserved bit 31", OP_CONVERT, 0, 0, 1, 1, 2, 2, 8, 0, 0);
    desc.bits[31] = 1;
    list.push_back(desc);
    desc = make_convert("reserved bit 148", OP_CONVERT, 0, 0, 1, 1, 2, 2, 8, 0, 0);
    desc.bits[148] = 1;
    list.push_back(desc);
    desc = make_convert("reserved bit 159", OP_CONVERT, 0, 0, 1, 1, 2, 2, 8, 0, 0);
    desc.bits[159] = 1;
    list.push_back(desc);
    desc = make_convert("B zero", OP_CONVERT, 0, 0, 1, 0, 2, 2, 8, 0, 0);
    list.push_back(desc);
    desc = make_convert("S zero", OP_DEINTERLEAVE, 0, 0, 1, 2, 0, 2, 8, 0, 0);
    list.push_back(desc);
    desc = make_convert("H zero", OP_CONVERT, 1, 0, 1, 2, 2, 0, 8, 0, 0);
    list.push_back(desc);
    desc = make_convert("D zero", OP_CONVERT, 0, 0, 1, 2, 2, 2, 0, 0, 0);
    list.push_back(desc);
    desc = make_unpack("UNPACK H zero", 0, 0, 8, 0, 2, 2, 0, 0);
    list.push_back(desc);
    desc = make_unpack("UNPACK D zero", 0, 2, 0, 0, 2, 2, 0, 0);
    list.push_back(desc);
    desc = make_unpack("UNPACK pad_len zero", 0, 1, 8, 0, 0, 0, 0, 0);
    list.push_back(desc);
    desc = make_unpack("UNPACK seq_len over pad_len", 0, 1, 8, 0, 3, 2, 0, 0);
    list.push_back(desc);
    desc = make_convert("odd BF16 source", OP_CONVERT, 0, 0, 1, 1, 2, 2, 8, 1, 0);
    list.push_back(desc);
    desc = make_convert("FP32 destination at 2 mod 4", OP_CONVERT, 1, 0, 1, 1, 2, 2, 8, 0, 2);
    list.push_back(desc);
    desc = make_convert("source past 2^48", OP_CONVERT, 0, 0, 1, 1, 2, 2, 8, 0, 0);
    desc.bits[143:96] = 48'hFFFF_FFFF_FFE0;
    list.push_back(desc);
    desc = make_convert("destination past 2^48", OP_CONVERT, 0, 0, 1, 1, 2, 2, 8, 0, 0);
    desc.bits[207:160] = 48'hFFFF_FFFF_FFD0;
    list.push_back(desc);
    desc = make_convert("extent of 2^49 bytes", OP_CONVERT, 0, 0, 1, 1, 1, 1, 1, 0, 0);
    desc.bits[47:32] = 4096;
    desc.bits[63:48] = 4096;
    desc.bits[79:64] = 4096;
    desc.bits[95:80] = 4096;
    desc.bits[143:96] = 0;
    desc.bits[207:160] = 0;
    list.push_back(desc);
    desc = make_unpack("UNPACK source past 2^48", 0, 4, 64, 65535, 2, 2, 0, 0);
    desc.bits[143:96] = 48'hFFFF_FF00_0000;
    list.push_back(desc);
    foreach (list[i])
      list[i].decode();

    // Valid extents that end exactly at 2^48
    desc = make_convert("source ending at 2^48", OP_CONVERT, 0, 1, 0, 1, 2, 2, 64, 0, 0);
    desc.src_base = 64'h1_0000_0000_0000 - desc.dst_size;
    desc.pack();
    list.push_back(desc);
    desc = make_convert("destination ending at 2^48", OP_CONVERT, 0, 1, 0, 1, 2, 2, 64, 0, 0);
    desc.dst_base = 64'h1_0000_0000_0000 - desc.dst_size;
    desc.pack();
    list.push_back(desc);
    list.push_back(make_convert("clean at the end", OP_CONVERT, 0, 5, 0, 2, 2, 3, 48, 2, 0));

    foreach (list[i])
      if (list[i].valid == (i >= 8 && i < list.size() - 3))
        fail($sformatf("reference model: %s decoded as valid %0d", list[i].describe(), list[i].valid));
    run_descs(list, 8, 120000);
  endtask

  task automatic test_queue();
    dma_desc list [$];
    dma_desc desc;
    bit [31:0] values [8];
    int unmapped [6] = '{'h040, 'h044, 'h0FC, 'h100, 'h200, 'h3FC};
    int answer;
    bit got;

    // Register map
    expect_read(ID, 32'hB0DE_0001, 32'hFFFF_FFFF, "ID");
    reg_write(ID, 32'h1234_5678, answer);
    if (answer != ANSWER_ACK)
      fail("write of ID not acknowledged");
    expect_read(ID, 32'hB0DE_0001, 32'hFFFF_FFFF, "ID after a write");
    expect_read(STATUS, 0, 32'h3, "STATUS idle");
    reg_write(STATUS, 32'hFFFF_FFFF, answer);
    expect_read(STATUS, 0, 32'h3, "STATUS after a write");
    reg_write(CTRL, 1, answer);
    ctrl_value = 1;
    expect_read(CTRL, 1, 32'h1, "CTRL");
    reg_write(CTRL, 0, answer);
    ctrl_value = 0;
    expect_read(CTRL, 0, 32'h1, "CTRL cleared");
    expect_read(FLUSHED, 0, 32'hFFFF_FFFF, "FLUSHED");
    for (int i = 0; i < 8; i++) begin
      values[i] = random32();
      reg_write(DESC0 + 4 * i, values[i], answer);
      shadow[i] = values[i];
    end
    for (int i = 0; i < 8; i++)
      expect_read(DESC0 + 4 * i, values[i], 32'hFFFF_FFFF, $sformatf("DESC%0d", i));
    expect_read(PUSH, 0, 32'hFFFF_FFFF, "read of PUSH");
    expect_read(POP, 0, 32'hFFFF_FFFF, "read of POP");
    expect_read(QUEUED, 0, 32'hFFFF_FFFF, "QUEUED after reads of PUSH and POP");
    reg_write(QUEUED, 5, answer);
    if (answer != ANSWER_ACK)
      fail("write of QUEUED not acknowledged");
    reg_write(CPL, 32'h8000_0000, answer);
    if (answer != ANSWER_ACK)
      fail("write of CPL not acknowledged");
    expect_read(QUEUED, 0, 32'hFFFF_FFFF, "QUEUED after writes of QUEUED and CPL");
    expect_read(CPL, 0, 32'h8000_0000, "CPL with nothing queued");
    expect_answer(1, POP, ANSWER_ERR, "POP with no record");
    foreach (unmapped[i]) begin
      expect_answer(0, unmapped[i], ANSWER_ERR, "unmapped offset");
      expect_answer(1, unmapped[i], ANSWER_ERR, "unmapped offset");
    end
    reg_write(CTRL, 1, answer);
    ctrl_value = 1;

    // Full queue: 8 small transfers and 56 invalid descriptors, none popped
    fabric_random(ORDER_RANDOM, 100, 300, 10);
    for (int i = 0; i < 64; i++) begin
      if (i % 8 == 0) begin
        desc = make_convert($sformatf("queue entry %0d", i), OP_CONVERT, 0, 0, 0, 1, 1, 1, 32, 0, 0);
        desc.cache = 4'h3;
        desc.prot = 3'h2;
        desc.qos = 4'h5;
      end else begin
        desc = new();
        desc.name = $sformatf("queue entry %0d, invalid", i);
        desc.opcode = 3;
        desc.tag = 8'hC3;
      end
      desc.pack();
      push(desc, answer);
      if (answer != ANSWER_ACK)
        fail($sformatf("PUSH %0d of 64 answered %0d", i + 1, answer));
    end
    expect_read(QUEUED, 64, 32'hFFFF_FFFF, "QUEUED with a full queue");
    desc = new();
    desc.name = "push beyond 64";
    desc.opcode = 3;
    desc.tag = 8'hEE;
    desc.pack();
    push(desc, answer);
    if (answer != ANSWER_ERR)
      fail($sformatf("PUSH with 64 queued answered %0d, expected reg_err", answer));
    expect_read(QUEUED, 64, 32'hFFFF_FFFF, "QUEUED after a refused push");
    wait_core(600);
    expect_read(STATUS, 32'h2, 32'h3, "STATUS with records waiting");
    if (reg_irq !== 1'b1)
      fail("reg_irq low with records waiting and CTRL bit 0 set");
    reg_write(CTRL, 0, answer);
    ctrl_value = 0;
    wait_reg(6);
    if (reg_irq !== 1'b0)
      fail("reg_irq high with CTRL bit 0 clear");
    reg_write(CTRL, 1, answer);
    ctrl_value = 1;

    // every fourth record is read before its POP, the rest are popped unread
    for (int i = 0; i < 64; i++) begin
      if (i % 4 == 0 || records[0].opcode != 3) begin
        service(got);
        if (!got) begin
          wait_reg(8);
          i--;
        end
      end else begin
        pop(answer);
        if (answer != ANSWER_ACK)
          fail($sformatf("POP of queue entry %0d answered %0d", i, answer));
      end
    end
    wait_reg(8);
    if (reg_irq !== 1'b0)
      fail("reg_irq high with no record waiting");
    expect_read(STATUS, 0, 32'h3, "STATUS after the queue drained");

    // Fence: the second and third read what the one before them wrote
    fabric_random(ORDER_RANDOM, 20, 200, 20);
    write_latency_min = 100;
    write_latency_max = 300;
    list.push_back(make_convert("before the fence", OP_CONVERT, 0, 0, 1, 2, 4, 4, 64, 0, 0));
    desc = make_convert("fenced reader", OP_CONVERT, 0, 1, 3, 2, 4, 4, 64, 0, 0);
    desc.src_base = list[0].dst_base;
    desc.fence = 1;
    desc.pack();
    list.push_back(desc);
    desc = make_convert("fenced reader, UNPACK", OP_UNPACK, 0, 0, 0, 1, 1, 1, 1, 0, 0);
    desc.h = 4;
    desc.d = 64;
    desc.seq_offset = 2;
    desc.seq_len = 6;
    desc.pad_len = 8;
    desc.src_base = list[1].dst_base;
    desc.dst_base = allocate(8 * 512, 0);
    desc.fence = 1;
    desc.pack();
    list.push_back(desc);
    run_descs(list, 8, 60000);
  endtask

  task automatic test_limits();
    dma_desc list [$];
    // Full ID pool: single-line bursts with a long read latency
    fabric_fixed(700, 10);
    ar_outstanding_peak = 0;
    list.push_back(make_convert("ID pool", OP_CONVERT, 0, 0, 4, 4, 16, 8, 32, 0, 0));
    run_descs(list, 4, 30000);
    $display("limits: peak of %0d read bursts outstanding with single-line rows", ar_outstanding_peak);
    list.delete();

    // Full reorder buffer: four-line bursts with a long read latency
    ar_outstanding_peak = 0;
    r_beats_peak = 0;
    list.push_back(make_convert("reorder buffer", OP_CONVERT, 0, 0, 4, 4, 16, 8, 128, 0, 0));
    run_descs(list, 4, 30000);
    $display("limits: peak of %0d read bursts and %0d beats outstanding with four-line rows", ar_outstanding_peak,
             r_beats_peak);
    test_deep_rob();
    test_held_lines();
    test_piece_at_last_aw();
  endtask

  // One context past the old cap of 64 groups
  // A walk is split over every free context, so one context runs alone only if the other is
  // busy when the descriptor is set up. The blocker has three outer rows of 512 lines, cut into
  // pieces of two rows and one, so once the ARs of two rows are out one context is free and
  // the other still has a row to read. The deep copy pushed then is a single piece, and its
  // rows merge into one contiguous run, so its ARs must rise. Every outstanding R beat of these
  // aligned four-beat bursts holds a ROB line of its own. The latency is inside what one
  // context covers at its cap of 128 groups (L + 25 lines, L up to 487), and beyond the 231 of
  // a cap of 64.
  task automatic test_deep_rob();
    dma_desc blocker;
    dma_desc deep;
    dma_desc none [$];
    real read_rate;
    real write_rate;
    int answer;
    int rows_out;
    fabric_fixed(450, 10);
    blocker = make_convert("blocker, three outer rows", OP_CONVERT, 0, 1, 0, 3, 2, 64, 128, 0, 0);
    blocker.block_bytes = blocker.dst_size / 3;
    deep = make_convert("one context, contiguous 256 KB", OP_CONVERT, 0, 0, 0, 1, 32, 32, 128, 0, 0);
    push(blocker, answer);
    if (answer != ANSWER_ACK)
      fail($sformatf("PUSH of %s answered %0d", blocker.describe(), answer));
    stage(deep);
    do begin
      wait_core(4);
      rows_out = 0;
      foreach (blocker.block_beats[row])
        if (blocker.block_beats[row] == blocker.block_bytes / 64)
          rows_out++;
    end while (rows_out < 2);
    push(deep, answer);
    if (answer != ANSWER_ACK)
      fail($sformatf("PUSH of %s answered %0d", deep.describe(), answer));

    // Steady window once the blocker's reads are all back
    while (blocker.ar_count * 4 < blocker.dst_size / 64 || blocker.ar_beats_owed > 0)
      wait_core(4);
    start_recording();
    r_beats_peak = r_beats_outstanding;
    run_descs(none, 1, 60000);
    record_times = 0;
    measure(read_rate, write_rate);
    for (longint unsigned first = r_times[0]; first < r_times[r_times.size() - 1]; first += 1000)
      $display("deep ROB: cycles %0d to %0d: %0.3f R beats and %0.3f W lines a cycle", first, first + 1000,
               window_rate(r_times, first, first + 1000), window_rate(w_times, first, first + 1000));
    $display("deep ROB: %0.3f R beats and %0.3f W lines a cycle with one context, peak of %0d R beats outstanding",
             read_rate, write_rate, r_beats_peak);
    if (deep.ar_backward > 0)
      fail($sformatf("deep ROB: %0d ARs of %s went below an earlier one, so it was split over contexts",
                     deep.ar_backward, deep.describe()));
    if (read_rate < 0.95)
      fail($sformatf("deep ROB: R rate %0.3f with one context at a 450-cycle latency, full rate expected", read_rate));
    if (r_beats_peak <= 256)
      fail($sformatf("deep ROB: at most %0d R beats outstanding, so the context held no more than 64 groups",
                     r_beats_peak));
  endtask

  // Lines held past 128 groups
  // Rows of one BF16 element give every destination line 32 contributions, one a beat. The
  // fabric holds back every read of the first source line, which feeds the first line of both
  // pieces, so neither context can retire a line until they return. The lines that the ARs
  // reach, less those written and the two bursts that the burst buffer may have read, are
  // then all held at once.
  task automatic test_held_lines();
    dma_desc desc;
    int answer;
    int seen;
    int held;
    fabric_random(ORDER_RANDOM, 100, 100, 0);
    desc = make_convert("short rows behind a held read", OP_CONVERT, 0, 5, 0, 2, 80, 128, 1, 0, 0);
    hold_read(desc.src_base);
    push(desc, answer);
    if (answer != ANSWER_ACK)
      fail($sformatf("PUSH of %s answered %0d", desc.describe(), answer));
    do begin
      seen = desc.ar_count;
      wait_core(300);
    end while (desc.ar_count == 0 || desc.ar_count != seen);
    held = desc.ar_count / 32 - 4 * desc.aw_count - 8;
    $display("held lines: %0d ARs and %0d AWs before the held reads returned, so at least %0d lines held",
             desc.ar_count, desc.aw_count, held);
    release_reads();
    drain_records(60000);
    if (held <= 512)
      fail($sformatf("held lines: at least %0d lines held at once, more than 512 expected", held));
  endtask

  // A new piece in the cycle of the last AW
  // One context owes only the piece of the first descriptor: its walkers are through, and the
  // fabric holds its AWs, so the last of them waits in the block behind the two that the AW
  // port holds. The second descriptor is a single piece, and the lowest free context takes it,
  // the same one. The fabric opens AW a number of core cycles after the register edge that
  // takes the second PUSH, one more in each step, so that the first descriptor's last AW
  // slides across the cycle in which the second one's piece goes out. Each size of the first
  // descriptor moves that cycle. The steps reach seven cycles either side of where it lies on
  // the present RTL, so that a change of a few cycles in the AW path or the setup keeps it
  // inside them.
  // The second descriptor's read is held until the first one has all its B responses. B is
  // quick for the first and slow for the second, so a second record that does not wait for its
  // own AW and B is seen.
  // Place of a time within its core cycle, as a fraction of the cycle
  function automatic real edge_phase(realtime at);
    real cycles;
    cycles = (at - core_edge) / core_period;
    return cycles - $floor(cycles);
  endfunction

  task automatic test_piece_at_last_aw();
    dma_desc first;
    dma_desc second;
    int answer;
    int sizes [3] = '{256, 512, 1024};
    int centres [3] = '{98, 92, 76};
    int span = 7;
    int pairs = 0;
    fabric_fixed(20, 20);
    foreach (sizes[size])
      for (int step = centres[size] - span; step <= centres[size] + span; step++) begin
        first = make_convert($sformatf("owed piece of %0d lines, AW after %0d cycles", sizes[size] / 32, step),
                             OP_CONVERT, 0, 0, 0, 1, 1, 1, sizes[size], 0, 0);
        second = make_convert($sformatf("next piece, AW after %0d cycles", step), OP_CONVERT, 0, 0, 0, 1, 1, 1, 128,
                              0, 0);
        write_latency_min = 20;
        write_latency_max = 20;
        aw_closed = 1;
        push(first, answer);
        if (answer != ANSWER_ACK)
          fail($sformatf("PUSH of %s answered %0d", first.describe(), answer));
        stage(second);
        hold_read(second.src_base);
        while (first.ar_count == 0 || first.ar_beats_owed > 0)
          wait_core(1);
        wait_core(40);
        // The register edge that takes the PUSH lies 0.41 to 0.78 of a core cycle after a core
        // edge, where every path of up to three register cycles across the crossing takes the
        // same number of core cycles, so each step moves the AW by exactly one cycle.
        do
          @(posedge clk_reg);
        while (edge_phase($realtime + reg_period) < 0.41 || edge_phase($realtime + reg_period) > 0.78);
        #(drive_delay);
        fork
          push(second, answer, 1);
          begin
            @(posedge clk_reg);
            wait_core(step);
            aw_closed = 0;
          end
        join
        if (answer != ANSWER_ACK)
          fail($sformatf("PUSH of %s answered %0d", second.describe(), answer));
        while (first.aw_count == 0 || first.b_owed > 0)
          wait_core(1);
        write_latency_min = 200;
        write_latency_max = 200;
        release_reads();
        drain_records(20000);
        pairs++;
      end
    $display("piece at last AW: %0d pairs, AW opened %0d to %0d cycles after the second push", pairs,
             centres[2] - span, centres[0] + span);
  endtask

  // Partial line at the retire head
  // Rows of one BF16 element give each line 32 contributions, one a beat. Each line of the
  // rows descriptor gets its first 16 at once, and the fabric holds the reads of the other 16
  // until the line before it has been written and 40 cycles more, so every line waits at the
  // retire head with half its contributions, where a line that looked ready would go out at
  // once. An AW that covers a line while its held reads are out fails.
  // Its lines go to ROB rows 151 and 152, in all four banks. The wide descriptor's two pieces
  // and the narrow one take 151 groups first and stay held at their first reads, and the free
  // list hands out the lowest free group. The rows descriptor then goes to the second context
  // as its only piece, since the first owes two pieces. Its reads are numbered in destination
  // order, which the fabric checks against each held row.
  task automatic test_partial_head();
    dma_desc wide;
    dma_desc narrow;
    dma_desc rows;
    int answer;
    bit padding;
    fabric_random(ORDER_RANDOM, 40, 40, 0);
    wide = make_convert("two pieces of 69 groups", OP_CONVERT, 0, 4, 0, 2, 1, 2, 4416, 0, 0);
    narrow = make_convert("13 groups behind them", OP_CONVERT, 0, 0, 0, 1, 1, 1, 1664, 0, 0);
    rows = make_convert("rows of one element at the retire head", OP_CONVERT, 0, 5, 0, 1, 8, 32, 1, 0, 0);

    hold_read(wide.source_of(0, padding) & ~64'h3F, 0);
    hold_read(wide.source_of(wide.dst_size / 2, padding) & ~64'h3F, 0);
    push(wide, answer);
    if (answer != ANSWER_ACK)
      fail($sformatf("PUSH of %s answered %0d", wide.describe(), answer));
    while (wide.ar_beats < wide.dst_size / 64)
      wait_core(4);
    push(narrow, answer);
    if (answer != ANSWER_ACK)
      fail($sformatf("PUSH of %s answered %0d", narrow.describe(), answer));
    while (narrow.ar_beats < narrow.dst_size / 64)
      wait_core(4);

    for (int line = 0; line < 8; line++)
      for (int row = 16; row < 32; row++)
        hold_numbered_read(rows, 32 * line + row, rows.source_of(64 * line + 2 * row, padding) & ~64'h3F,
                           rows.dst_base + 64 * line, line + 1);
    push(rows, answer);
    if (answer != ANSWER_ACK)
      fail($sformatf("PUSH of %s answered %0d", rows.describe(), answer));
    while (rows.ar_count < 256 || rows.ar_beats_owed > 128)
      wait_core(4);

    release_group(0);
    while (wide.written_bytes < wide.dst_size)
      wait_core(4);
    for (int line = 0; line < 8; line++) begin
      if (line > 0)
        while (!rows.written.exists(rows.dst_base + 64 * (line - 1)))
          wait_core(1);
      wait_core(40);
      release_group(line + 1);
    end
    drain_records(20000);
    clear_holds();
    $display("partial head: %0d lines of 32 contributions waited at the retire head with 16", 8);
  endtask

  // AW after the last line's R beat
  // Rows of one aligned line, in an order that keeps them apart, give each line an AR of its
  // own. The fabric holds them all and returns one every 72 cycles, once the block is quiet,
  // so each line is a burst of its own and its AW must follow its R beat within AW_AFTER_R
  // cycles. Each piece holds 12 lines, so line k of context c lies in bank (c + k) mod 4. The
  // retire poll comes round every three cycles, and the three lines of a bank in each piece are
  // released one cycle later each, so one of them meets the poll at its worst phase.
  localparam int AW_AFTER_R = 15;

  task automatic test_aw_delay();
    dma_desc desc;
    int answer;
    int delay;
    int bank;
    int longest [4];
    longint unsigned source [24];
    longint unsigned line;
    longint unsigned start;
    bit padding;
    fabric_fixed(20, 10);
    read_order = ORDER_RANDOM;
    desc = make_convert("one-line rows returned one at a time", OP_CONVERT, 0, 1, 0, 2, 3, 4, 32, 0, 0);
    for (int i = 0; i < 24; i++) begin
      source[i] = desc.source_of(64 * i, padding) & ~64'h3F;
      hold_read(source[i], i);
    end
    foreach (longest[b])
      longest[b] = 0;
    r_line_cycle.delete();
    aw_cycle.delete();
    record_lines = 1;
    push(desc, answer);
    if (answer != ANSWER_ACK)
      fail($sformatf("PUSH of %s answered %0d", desc.describe(), answer));
    while (desc.ar_count < 24)
      wait_core(1);
    start = core_cycle + 30;
    for (int i = 0; i < 24; i++) begin
      bank = (i / 12 + i % 12) % 4;
      while (desc.aw_count < i || desc.w_beats_owed > 0)
        wait_core(1);
      if (core_cycle + 20 > start + 72 * i)
        fail($sformatf("AW delay: the W beat before line %0d came less than 20 cycles before its release", i));
      while (core_cycle < start + 72 * i + (i % 12) / 4)
        wait_core(1);
      release_group(i);
      line = desc.dst_base + 64 * i;
      while (!aw_cycle.exists(line))
        wait_core(1);
      delay = aw_cycle[line] - r_line_cycle[source[i]];
      if (trace_axi)
        $display("AW delay: line %0d, bank %0d, %0d cycles", i, bank, delay);
      if (delay > longest[bank])
        longest[bank] = delay;
      if (delay > AW_AFTER_R)
        fail($sformatf("AW of line 0x%012h (bank %0d) came %0d cycles after its R beat, more than %0d", line, bank,
                       delay, AW_AFTER_R));
    end
    record_lines = 0;
    drain_records(20000);
    $display("AW delay: longest %0d, %0d, %0d and %0d cycles from the R beat for banks 0 to 3, at most %0d allowed",
             longest[0], longest[1], longest[2], longest[3], AW_AFTER_R);
  endtask

  // Keeps the register port busy with pushes and record service until stop is set.
  bit traffic_stop = 0;
  bit traffic_busy = 0;

  task automatic traffic(input int count, input int max_bytes, input bit pop_records);
    int answer;
    bit got;
    traffic_busy = 1;
    for (int i = 0; i < count && !traffic_stop; i++) begin
      if (queued_count < 12) begin
        push(random_desc($sformatf("traffic %0d", i), max_bytes), answer);
      end else begin
        i--;
        if (pop_records)
          service(got);
        else
          wait_reg(4);
      end
      if (pop_records && !traffic_stop && chance(30))
        service(got);
    end
    while (!traffic_stop)
      wait_reg(1);
    traffic_busy = 0;
  endtask

  // Waits until reads and writes are in flight, so a reset lands in mid-traffic.
  task automatic wait_for_traffic();
    wait_core(random_range(0, 40));
    for (int i = 0; i < 3000 && !(read_bursts_open > 0 && write_bursts_open > 0); i++)
      wait_core(1);
  endtask

  task automatic test_core_reset();
    dma_desc next;
    int answer;
    real length;
    real overlaps [4] = '{1.0, 10.0, 26.0, 33.0};
    resets_in_play = 1;
    for (int round = 0; round < 5; round++) begin
      bit both;
      both = round >= 3;
      fabric_random(round % 2 ? ORDER_INTERLEAVE : ORDER_RANDOM, 10, 300, 20);
      traffic_stop = 0;
      fork
        traffic(10, 3000, 1);
        begin
          wait_core(random_range(300, 1200));
          traffic_stop = 1;
        end
      join
      if (both) begin
        next = new();
        next.name = "staged zeros after both resets";
      end else begin
        next = random_desc("first after the core reset", 3000);
        stage(next);
      end
      length = (round == 0 || round == 3) ? 32.0 : 32.0 + random_range(0, 60);
      wait_for_traffic();
      assert_resets(1, both);

      // a long core reset is seen in STATUS and refuses pushes
      if (round == 1) begin
        dma_desc refused;
        length = 300.0;
        fork
          wait_off_edge(length);
          begin
            wait_reg(4);
            expect_read(STATUS, 1, 32'h1, "STATUS during the core reset");
            refused = random_desc("pushed during the core reset", 1000);
            push(refused, answer);
            if (answer != ANSWER_ERR)
              fail($sformatf("PUSH during the core reset answered %0d", answer));
            stage(next);
          end
        join
      end else begin
        wait_off_edge(length);
      end
      release_resets();
      if (both)
        wait_first_reg_cycle();
      push(next, answer, 1);
      wait_core_out_of_reset();
      check_counts(both ? "after both resets" : "after the core reset");
      if (chance(50)) begin
        reg_write(FLUSHED, 32'hFFFF_FFFF, answer);
        flushed_expected = 0;
        expect_read(FLUSHED, 0, 32'hFFFF_FFFF, "FLUSHED after a write");
      end
      reg_write(CTRL, 1, answer);
      ctrl_value = 1;
      drain_records(60000);
    end

    // Overlaps of 26 ns or less act as two resets, and of 32 ns or more as both together
    foreach (overlaps[i]) begin
      bit core_first;
      bit together;
      core_first = i % 2;
      together = overlaps[i] >= 32.0;
      fabric_random(ORDER_INTERLEAVE, 10, 300, 20);
      traffic_stop = 0;
      fork
        traffic(8, 3000, 1);
        begin
          wait_core(random_range(300, 1000));
          traffic_stop = 1;
        end
      join
      wait_for_traffic();
      assert_resets(core_first, !core_first);
      wait_off_edge(40.0 - overlaps[i]);
      assert_second_reset(!core_first, together);
      wait_off_edge(overlaps[i]);
      release_one_reset(core_first);
      wait_off_edge(40.0 - overlaps[i]);
      release_one_reset(!core_first);
      wait_first_reg_cycle();
      wait_core_out_of_reset();
      expect_read(QUEUED, 0, 32'hFFFF_FFFF, $sformatf("QUEUED after resets overlapping for %0.0f ns", overlaps[i]));

      // The core's count lost to a register reset is an open window of the specification,
      // so FLUSHED is checked only where the register reset came last.
      if (core_first)
        expect_read(FLUSHED, 0, 32'hFFFF_FFFF, $sformatf("FLUSHED after resets overlapping for %0.0f ns",
                                                          overlaps[i]));
      reg_write(FLUSHED, 0, answer);
      flushed_expected = 0;
      reg_write(CTRL, 1, answer);
      ctrl_value = 1;
      traffic_stop = 0;
      fork
        traffic(3, 3000, 1);
        begin
          wait_core(400);
          traffic_stop = 1;
        end
      join
      drain_records(60000);
    end
    resets_in_play = 0;
  endtask

  task automatic test_reg_reset();
    int answer;
    dma_desc desc;
    bit [31:0] data;
    realtime asserted;
    real length;
    resets_in_play = 1;
    for (int round = 0; round < 4; round++) begin
      fabric_random(ORDER_INTERLEAVE, 10, 200, 20);
      reg_write(CTRL, 1, answer);
      ctrl_value = 1;
      traffic_stop = 0;
      fork
        traffic(8, 2500, round % 2);
        begin
          wait_core(random_range(400, 1500));
          assert_resets(0, 1);
          asserted = $realtime;
          length = round == 0 ? 32.0 : 32.0 + random_range(0, 40);
          traffic_stop = 1;
          wait_reg(3);
          if (reg_irq !== 1'b0)
            fail("reg_irq stays high during the register reset");
          wait (!traffic_busy);
          reg_access(1, PUSH, 0, answer, data);
          if (answer != ANSWER_NONE)
            fail("PUSH during the register reset was answered");
          if (asserted + length > $realtime)
            wait_off_edge(asserted + length - $realtime);
          release_resets();

          // a request while the register domain still comes out of reset is dropped
          @(posedge clk_reg);
          #(drive_delay);
          reg_access(0, ID, 0, answer, data, 1);
          if (answer != ANSWER_NONE)
            fail("request on the second edge after the register reset was answered");

          // first cycle after the register reset
          wait_first_reg_cycle();
          if (round % 2 == 0) begin
            reg_access(0, ID, 0, answer, data, 1);
            if (answer != ANSWER_ACK || data != 32'hB0DE_0001)
              fail($sformatf("ID read in the first cycle after the register reset answered %0d with 0x%08h",
                             answer, data));
          end else begin
            desc = new();
            desc.name = "staged zeros after the register reset";
            push(desc, answer, 1);
            if (answer != ANSWER_ACK)
              fail($sformatf("PUSH in the first cycle after the register reset answered %0d", answer));
          end
        end
      join
      resolve_cut();
      for (int i = 0; i < 8; i++)
        expect_read(DESC0 + 4 * i, 0, 32'hFFFF_FFFF, "DESC after the register reset");
      expect_read(CTRL, 0, 32'h1, "CTRL after the register reset");
      expect_read(FLUSHED, 0, 32'hFFFF_FFFF, "FLUSHED after the register reset");
      if (reg_irq !== 1'b0)
        fail("reg_irq high after the register reset");
      drain_records(80000);
    end
    resets_in_play = 0;
  endtask

  // Round trip of a core register in register cycles.
  task automatic measure_round_trip(output int cycles);
    longint unsigned start;
    int answer;
    bit [31:0] data;
    start = reg_cycle;
    reg_read(QUEUED, data, answer);
    cycles = reg_cycle - start;
  endtask

  // Each reset at its minimum length, started in each cycle of a PUSH or POP round trip.
  task automatic test_reset_sweep();
    int round_trip;
    int answer;
    measure_round_trip(round_trip);
    $display("reset sweep: a QUEUED read takes %0d register cycles", round_trip);
    if (round_trip > 30)
      round_trip = 30;
    resets_in_play = 1;
    fabric_random(ORDER_INTERLEAVE, 5, 60, 20);
    for (int step = 0; step <= round_trip + 1; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        bit core;
        bit regs;
        bit got;
        int op;
        dma_desc desc;
        real phase;
        core = kind != 1;
        regs = kind != 0;
        op = (step + kind) % 2;

        // a record to pop, or a descriptor to push, and mostly a transfer in the background
        if (op == 1) begin
          push(invalid_desc("to pop"), answer);
          while (records.size() > 0 && records[0].state != DONE) begin
            read_record(got, answer);
            if (!got)
              wait_reg(2);
          end
        end
        if (chance(70))
          push(random_desc("background", 1500), answer);
        desc = step % 2 ? invalid_desc("swept push") : random_desc("swept push", 512);
        if (op == 0)
          stage(desc);

        phase = real'((step * 37 + kind * 13) % 40) / 10.0;
        fork
          begin
            if (op == 0)
              push(desc, answer);
            else
              pop(answer);
          end
          begin
            bit [31:0] data;
            int first_answer;
            @(posedge clk_reg);
            wait_off_edge(reg_period * step + phase + 0.05);
            assert_resets(core, regs);
            wait_off_edge(32.0);
            release_resets();

            // first cycle after the reset, when the port is free
            if (!reg_busy) begin
              if (regs)
                wait_first_reg_cycle();
              reg_access(0, regs ? ID : QUEUED, 0, first_answer, data, 1);
              if (regs && (first_answer != ANSWER_ACK || data != 32'hB0DE_0001))
                fail($sformatf("ID read in the first cycle after the reset answered %0d with 0x%08h", first_answer,
                               data));
              if (!regs && first_answer == ANSWER_ACK && data != 0)
                fail($sformatf("QUEUED in the first cycle after the core reset reads %0d", data));
            end
          end
        join

        if (core)
          wait_core_out_of_reset();
        if (kind == 1) begin
          resolve_cut();
        end else begin
          cut_push = null;
          cut_pop = 0;
        end
        check_counts($sformatf("reset kind %0d in cycle %0d of a %s", kind, step, op ? "POP" : "PUSH"));
        if (regs) begin
          reg_write(CTRL, 1, answer);
          ctrl_value = 1;
        end
        drain_records(20000);
      end
    end
    resets_in_play = 0;
  endtask

  task automatic test_workload();
    dma_desc list [$];
    longint unsigned first;
    longint unsigned last;
    longint unsigned window_cycles;
    int beats;
    int lines;
    int owed;
    int piece_starts;
    int two_beat_desc;
    bit move;
    fabric_fixed(200, 20);
    list.push_back(make_convert("aligned rows", OP_CONVERT, 0, 0, 1, 4, 32, 8, 64, 0, 0));
    list.push_back(make_convert("merged shifted copy", OP_CONVERT, 0, 0, 0, 4, 64, 8, 64, 32, 0));
    list.push_back(make_unpack("shifted sequence", 0, 8, 64, 1, 64, 64, 32, 0));
    list.push_back(make_convert("aligned FP32 rows", OP_CONVERT, 1, 1, 0, 2, 16, 8, 32, 0, 0));
    foreach (list[i])
      stage(list[i]);
    start_recording();
    run_descs(list, 8, 100000);
    record_times = 0;
    if (w_times.size() < 20) begin
      fail($sformatf("only %0d W beats to measure", w_times.size()));
      return;
    end
    for (longint unsigned cycle = w_times[0]; cycle < w_times[w_times.size() - 1]; cycle += 1000)
      $display("workload: cycles %0d to %0d: %0.3f R beats and %0.3f W lines a cycle", cycle, cycle + 1000,
               window_rate(r_times, cycle, cycle + 1000), window_rate(w_times, cycle, cycle + 1000));
    if (!classify_w_lines())
      return;
    foreach (chain_first[c])
      $display("workload: chain %0d: lines %0d to %0d of %s, cycles %0d to %0d", c,
               (chain_line[c] - chain_owner[c].dst_base) / 64,
               (chain_line[c] - chain_owner[c].dst_base) / 64 + chain_lines[c] - 1, chain_owner[c].describe(),
               chain_first[c], chain_last[c]);
    foreach (w_times[i])
      if (w_piece_start[i])
        $display("workload: start line %0d of %s at cycle %0d, a piece start",
                 (w_lines[i] - w_owners[i].dst_base) / 64, w_owners[i].describe(), w_times[i]);
      else if (w_start[i])
        $display("workload: start line %0d of %s at cycle %0d", (w_lines[i] - w_owners[i].dst_base) / 64,
                 w_owners[i].describe(), w_times[i]);

    // R over the 15% to 85% span of the W beats
    first = w_times[w_times.size() * 15 / 100];
    last = w_times[w_times.size() * 85 / 100];
    beats = count_in(r_times, first, last);
    $display("workload: span cycles %0d to %0d (W beats %0d to %0d of %0d)", first, last - 1,
             w_times.size() * 15 / 100, w_times.size() * 85 / 100 - 1, w_times.size());
    $display("workload: R idle cycles in the span:%s", idle_cycles(r_times, first, last));
    $display("FIGURE read_lines_per_cycle %0.6f", real'(beats) / real'(last - first));
    $display("FIGURE read_window_cycles %0d", last - first);
    $display("FIGURE read_idle_cycles %0d", (last - first) - beats);

    // The span must hold a move from two-beat to four-beat bursts and piece starts.
    two_beat_desc = -1;
    move = 0;
    foreach (r_times[i]) begin
      if (r_times[i] < first || r_times[i] >= last)
        continue;
      if (r_burst_beats[i] == 2 && (two_beat_desc < 0 || r_owners[i].index < two_beat_desc))
        two_beat_desc = r_owners[i].index;
      if (r_burst_beats[i] == 4 && two_beat_desc >= 0 && r_owners[i].index > two_beat_desc)
        move = 1;
    end
    piece_starts = 0;
    lines = 0;
    foreach (w_times[i])
      if (w_times[i] >= first && w_times[i] < last) begin
        lines++;
        piece_starts += w_piece_start[i];
      end
    if (!move)
      fail("workload: the span holds no move from two-beat to four-beat bursts");
    if (piece_starts == 0)
      fail("workload: the span holds no piece start");

    // W over the span, against the bound from its piece starts
    $display("workload: %0d W lines and %0d piece starts in the span, W idle cycles:%s", lines, piece_starts,
             idle_cycles(w_times, first, last));
    $display("FIGURE write_lines_per_cycle_span %0.6f", real'(lines) / real'(last - first));
    $display("FIGURE write_lines_per_cycle_span_bound %0.6f", real'(lines) / real'(lines + piece_starts));
    $display("FIGURE write_span_idle_cycles %0d", (last - first) - lines);

    // W over the steady windows together
    find_steady_windows();
    if (steady_first.size() == 0) begin
      fail("workload: no steady window for W, clear of start lines, inside two chains with merged lines");
      return;
    end
    if (!mark_owed_cycles())
      return;
    window_cycles = 0;
    lines = 0;
    owed = 0;
    foreach (steady_first[k]) begin
      $display("workload: steady window cycles %0d to %0d, inside chains %0d (cycles %0d to %0d) and %0d (%0d to %0d)",
               steady_first[k], steady_last[k] - 1, steady_chain_a[k], chain_first[steady_chain_a[k]],
               chain_last[steady_chain_a[k]], steady_chain_b[k], chain_first[steady_chain_b[k]],
               chain_last[steady_chain_b[k]]);
      $display("workload: W idle cycles in it:%s", idle_cycles(w_times, steady_first[k], steady_last[k]));
      $display("workload: of them owed to piece starts:%s", owed_list(steady_first[k], steady_last[k]));
      window_cycles += steady_last[k] - steady_first[k];
      lines += count_in(w_times, steady_first[k], steady_last[k]);
      owed += owed_in(steady_first[k], steady_last[k]);
    end
    $display("workload: W idle cycles owed to piece starts:%s", owed_list(w_times[0], w_times[w_times.size() - 1]));
    if (window_cycles < 3000) begin
      fail($sformatf("workload: the steady windows for W have %0d cycles together, 3000 needed", window_cycles));
      return;
    end

    // Cycles owed to piece starts are the data's, not the block's, and leave the windows.
    $display("FIGURE write_lines_per_cycle %0.6f", real'(lines) / real'(window_cycles - owed));
    $display("FIGURE write_window_cycles %0d", window_cycles);
    $display("FIGURE write_idle_cycles %0d", window_cycles - lines);
    $display("FIGURE write_owed_cycles %0d", owed);
  endtask

  // RUN

  task automatic finish_run(input longint unsigned start_cycle);
    drain_records(100000);
    wait_core(400);
    if (read_bursts_open != 0 || write_bursts_open != 0)
      fail($sformatf("%0d read and %0d write bursts still open at the end", read_bursts_open, write_bursts_open));
    foreach (descs[i])
      if (descs[i].state inside {PUSHED, UNKNOWN, DONE})
        fail($sformatf("%s never completed", descs[i].describe()));
    expect_read(QUEUED, 0, 32'hFFFF_FFFF, "QUEUED at the end");
    expect_read(STATUS, 0, 32'h3, "STATUS at the end");
    if (ctrl_value[0] && reg_irq !== 1'b0)
      fail("reg_irq high at the end");
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    $display("%0d descriptors, %0d core cycles", descs.size(), core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    string test;
    int unsigned seed;
    longint unsigned start_cycle;
    bit [31:0] data;
    int answer;
    if (!$value$plusargs("test=%s", test))
      test = "";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_axi = $test$plusargs("trace_axi");
    trace_reg = $test$plusargs("trace_reg");
    seed_random(seed * 7919 + test.len() * 131 + (test.len() > 0 ? test.getc(0) : 0));
    case (test)
      "workload": watchdog_cycles = 150000;
      "reset_sweep": watchdog_cycles = 400000;
      default: watchdog_cycles = 250000;
    endcase

    // both resets at their minimum length, from whatever state the design starts in
    #0.05;
    assert_resets(1, 1);
    wait_off_edge(32.0);
    release_resets();
    checks_on = 1;
    if (test inside {"core_reset", "reg_reset", "reset_sweep"}) begin
      wait_first_reg_cycle();
      reg_access(0, ID, 0, answer, data, 1);
      if (answer != ANSWER_ACK || data != 32'hB0DE_0001)
        fail($sformatf("ID read in the first cycle after both resets answered %0d with 0x%08h", answer, data));
    end else begin
      wait_reg(8);
      expect_read(ID, 32'hB0DE_0001, 32'hFFFF_FFFF, "ID after reset");
    end
    start_cycle = core_cycle;
    if (test != "queue") begin
      reg_write(CTRL, 1, answer);
      ctrl_value = 1;
    end

    case (test)
      "orders": test_orders();
      "rows": test_rows();
      "unpack": test_unpack();
      "reorder": test_reorder();
      "lockstep": test_lockstep();
      "errors": test_errors();
      "queue": test_queue();
      "limits": test_limits();
      "deep_rob": test_deep_rob();
      "held_lines": test_held_lines();
      "piece_at_last_aw": test_piece_at_last_aw();
      "partial_head": test_partial_head();
      "aw_delay": test_aw_delay();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reset_sweep": test_reset_sweep();
      "workload": test_workload();
      default: fail($sformatf("no test named '%s'", test));
    endcase
    finish_run(start_cycle);
  end

endmodule
