`timescale 1ns/1ps

module streams_tb #(
  parameter NUM_STREAMS = 12
);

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

  initial begin
    #1.37;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // DESIGN AND FABRIC

  logic rst_core_n = 1;
  logic rst_reg_n = 1;
  logic fabric_rst = 1;          // until both resets have ended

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

  bowdene_dma #(
    .NUM_STREAMS (NUM_STREAMS)
  ) dut (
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

  localparam longint unsigned WATCHDOG_CYCLES = 200000;
  longint unsigned last_progress = 0;
  bit checks_on = 0;

  // Cycles in which the fabric offers an R beat that the block does not take
  longint unsigned r_held_times [$];

  // AR and AW handshakes with their lengths
  longint unsigned ar_times [$];
  int ar_lengths [$];
  longint unsigned aw_times [$];
  int aw_lengths [$];

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog, the run did not finish within %0d core cycles", WATCHDOG_CYCLES);
      $finish;
    end
    if ((axr_arvalid && axr_arready) || (axr_rvalid && axr_rready) || (axw_awvalid && axw_awready) ||
        (axw_wvalid && axw_wready) || (axw_bvalid && axw_bready) || !work_pending())
      last_progress = core_cycle;
    if (checks_on && core_cycle - last_progress > 5000) begin
      $display("BENCH FAIL: core cycle %0d: no AXI handshake for 5000 cycles while %s waits", core_cycle,
               records[0].describe());
      $finish;
    end
    if (checks_on && ((axr_arvalid === 1'bx) || (axw_awvalid === 1'bx) || (axw_wvalid === 1'bx) ||
                      (axr_rready === 1'bx) || (axw_bready !== 1'b1)))
      fail("AXI valid or ready unknown, or bready low, after reset");
    if (record_times && axr_rvalid && !axr_rready)
      r_held_times.push_back(core_cycle);
    if (record_times && axr_arvalid && axr_arready) begin
      ar_times.push_back(core_cycle);
      ar_lengths.push_back(axr_arlen + 1);
    end
    if (record_times && axw_awvalid && axw_awready) begin
      aw_times.push_back(core_cycle);
      aw_lengths.push_back(axw_awlen + 1);
    end
  end

  // REGISTER PORT

  localparam int ID = 'h000;
  localparam int CTRL = 'h004;
  localparam int DESC0 = 'h010;
  localparam int PUSH = 'h030;
  localparam int QUEUED = 'h034;
  localparam int CPL = 'h038;
  localparam int POP = 'h03C;

  bit [31:0] shadow [8];

  initial
    foreach (shadow[i])
      shadow[i] = 0;

  // One access, answered by reg_ack or reg_err
  task automatic reg_access(input bit write, input int offset, input bit [31:0] data, output bit answer_err,
                            output bit [31:0] rdata);
    int waited;
    @(posedge clk_reg);
    #0.2;
    reg_req = 1;
    reg_we = write;
    reg_addr = offset[9:2];
    reg_wdata = data;
    @(posedge clk_reg);
    #0.2;
    reg_req = 0;
    reg_we = 0;
    reg_wdata = 0;
    waited = 0;
    while (reg_ack !== 1'b1 && reg_err !== 1'b1) begin
      if (waited > 4000) begin
        fail($sformatf("register 0x%03h %s got no answer", offset, write ? "write" : "read"));
        break;
      end
      @(posedge clk_reg);
      #0.2;
      waited++;
    end
    answer_err = reg_err === 1'b1;
    rdata = reg_rdata;
    @(posedge clk_reg);
    #0.2;
  endtask

  task automatic reg_write(input int offset, input bit [31:0] data);
    bit answer_err;
    bit [31:0] rdata;
    reg_access(1, offset, data, answer_err, rdata);
    if (answer_err)
      fail($sformatf("write of 0x%03h answered reg_err", offset));
  endtask

  task automatic push(dma_desc desc);
    bit answer_err;
    bit [31:0] data;
    add_desc(desc);
    for (int i = 0; i < 8; i++)
      if (shadow[i] != desc.bits[32*i +: 32]) begin
        reg_write(DESC0 + 4 * i, desc.bits[32*i +: 32]);
        shadow[i] = desc.bits[32*i +: 32];
      end
    desc.state = UNKNOWN;
    reg_access(1, PUSH, 0, answer_err, data);
    if (answer_err || data != next_seq) begin
      fail($sformatf("PUSH of %s answered %s 0x%08h, expected sequence number %0d", desc.describe(),
                     answer_err ? "reg_err" : "ack", data, next_seq));
      return;
    end
    desc.seq = next_seq;
    next_seq = (next_seq + 1) % 256;
    desc.state = PUSHED;
    records.push_back(desc);
  endtask

  // Every record in push order, each checked against its descriptor and popped
  task automatic drain_records(input longint unsigned timeout_cycles);
    bit answer_err;
    bit [31:0] data;
    dma_desc desc;
    longint unsigned start;
    start = core_cycle;
    while (records.size() > 0) begin
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("%0d descriptors still queued after %0d core cycles; oldest is %s", records.size(),
                       timeout_cycles, records[0].describe()));
        return;
      end
      reg_access(0, CPL, 0, answer_err, data);
      if (answer_err)
        fail("CPL read answered reg_err");
      if (answer_err || !data[31]) begin
        repeat (6) @(posedge clk_reg);
        continue;
      end
      desc = records[0];
      if (data[7:0] != desc.seq[7:0] || data[15:8] != desc.tag)
        fail($sformatf("CPL 0x%08h: expected the record of %s", data, desc.describe()));
      else
        desc.check_complete(data[17:16]);
      desc.state = DONE;
      reg_access(1, POP, 0, answer_err, data);
      if (answer_err)
        fail($sformatf("POP of the record of %s answered reg_err", desc.describe()));
      desc.state = POPPED;
      void'(records.pop_front());
    end
  endtask

  // DESCRIPTORS

  longint unsigned region_next = 64'h0000_A5C3_0001_0000;

  // Regions start on 4 KB plus shift and lie apart, so every burst belongs to one descriptor.
  function automatic longint unsigned allocate(longint unsigned bytes, longint unsigned shift);
    longint unsigned base;
    region_next = (region_next + 64'hFFF) & ~64'hFFF;
    base = region_next + shift;
    region_next = base + bytes + 64 * random_range(2, 20);
    return base;
  endfunction

  function automatic dma_desc make_convert(string name, int opcode, bit fp32, int src_order, int dst_order,
                                           longint unsigned b, longint unsigned s, longint unsigned h,
                                           longint unsigned d, longint unsigned src_shift);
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
    desc.dst_base = allocate(size, 0);
    desc.tag = random32();
    desc.cache = random32();
    desc.prot = random32();
    desc.qos = random32();
    desc.pack();
    return desc;
  endfunction

  // Write rate when every row fetches its own source lines: sum(R / 64) / sum(ceil((o + R) / 64))
  function automatic real stated_rate(dma_desc desc);
    longint unsigned row_bytes;
    longint unsigned beats;
    longint unsigned offset;
    bit padding;
    row_bytes = desc.d * desc.esize;
    beats = 0;
    for (longint unsigned row = 0; row < desc.dst_size / row_bytes; row++) begin
      offset = desc.source_of(row * row_bytes, padding) & 63;
      beats += (offset + row_bytes + 63) / 64;
    end
    return real'(desc.dst_size) / 64.0 / real'(beats);
  endfunction

  // SPAN FIGURES

  function automatic int count_in(longint unsigned times [$], longint unsigned first, longint unsigned last);
    int count;
    count = 0;
    foreach (times[i])
      if (times[i] >= first && times[i] < last)
        count++;
    return count;
  endfunction

  // Bursts of 1 to 4 beats handshaken in [first, last)
  function automatic string burst_counts(longint unsigned times [$], int lengths [$], longint unsigned first,
                                         longint unsigned last);
    int count [5];
    foreach (count[i])
      count[i] = 0;
    foreach (times[i])
      if (times[i] >= first && times[i] < last)
        count[lengths[i] > 4 ? 0 : lengths[i]]++;
    return $sformatf("%0d, %0d, %0d and %0d of 1 to 4 beats", count[1], count[2], count[3], count[4]);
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

  // Piece starts among the W beats, as the specification defines them (Rates)
  int chains [int];                   // chains of W lines by descriptor, about one for each piece
  longint unsigned chain_begin [$];   // cycles of the first and last W beat of each chain
  longint unsigned chain_end [$];

  function automatic bit find_piece_starts(output bit piece_start [$]);
    int fetches [longint unsigned];
    int chain_at [longint unsigned];  // chain whose next line this is
    int chain;
    longint unsigned sources [$];
    longint unsigned key;
    bit start;
    piece_start.delete();
    chains.delete();
    chain_begin.delete();
    chain_end.delete();
    foreach (descs[i])
      chains[i] = 0;
    if (w_lines.size() != w_times.size() || r_lines.size() != r_times.size()) begin
      fail($sformatf("%0d W beats with %0d lines, %0d R beats with %0d lines recorded", w_times.size(),
                     w_lines.size(), r_times.size(), r_lines.size()));
      return 0;
    end
    foreach (r_lines[i]) begin
      if (r_owners[i] == null) begin
        fail($sformatf("R beat of line 0x%012h belongs to no descriptor", r_lines[i]));
        return 0;
      end
      key = (longint'(r_owners[i].index) << 42) | (r_lines[i] >> 6);
      fetches[key] = fetches.exists(key) ? fetches[key] + 1 : 1;
    end
    foreach (w_lines[i]) begin
      if (w_owners[i] == null) begin
        fail($sformatf("W beat of line 0x%012h belongs to no descriptor", w_lines[i]));
        return 0;
      end
      line_sources(w_owners[i], w_lines[i], sources);
      start = 0;
      foreach (sources[j]) begin
        key = (longint'(w_owners[i].index) << 42) | (sources[j] >> 6);
        if (!fetches.exists(key)) begin
          fail($sformatf("line 0x%012h of %s takes data from source line 0x%012h, never read", w_lines[i],
                         w_owners[i].describe(), sources[j]));
          return 0;
        end
        if (fetches[key] > 1 || sources[j] < w_owners[i].src_lo || sources[j] + 64 > w_owners[i].src_hi)
          start = 1;
      end
      piece_start.push_back(!chain_at.exists(w_lines[i]) && start && sources.size() >= 2);
      if (chain_at.exists(w_lines[i])) begin
        chain = chain_at[w_lines[i]];
        chain_at.delete(w_lines[i]);
        chain_end[chain] = w_times[i];
      end else begin
        chain = chain_begin.size();
        chain_begin.push_back(w_times[i]);
        chain_end.push_back(w_times[i]);
        chains[w_owners[i].index]++;
      end
      chain_at[w_lines[i] + 64] = chain;
    end
    return 1;
  endfunction

  // RATE CASES

  task automatic rate_case(input string name, input dma_desc list [$], input int latency, input bit judge_w);
    bit piece_start [$];
    longint unsigned first;
    longint unsigned last;
    longint unsigned cycles;
    int beats;
    int lines;
    int starts;
    int open;
    int open_peak;
    longint unsigned open_sum;

    // ARREADY stays low until every descriptor is queued, so the register port's pace opens no gap
    // between them.
    fabric_fixed(latency, 20);
    ar_stall_percent = 100;
    r_held_times.delete();
    ar_times.delete();
    ar_lengths.delete();
    aw_times.delete();
    aw_lengths.delete();
    r_times.delete();
    w_times.delete();
    r_lines.delete();
    r_burst_beats.delete();
    r_owners.delete();
    w_lines.delete();
    w_owners.delete();
    record_times = 1;
    foreach (list[i])
      push(list[i]);
    ar_stall_percent = 0;
    drain_records(150000);
    record_times = 0;
    if (w_times.size() < 20) begin
      fail($sformatf("%s: only %0d W beats to measure", name, w_times.size()));
      return;
    end
    if (!find_piece_starts(piece_start))
      return;

    // Figures per 1,000 cycles
    for (longint unsigned cycle = w_times[0]; cycle < w_times[w_times.size() - 1]; cycle += 1000)
      $display("%s: cycles %0d to %0d: %0.3f R beats and %0.3f W lines a cycle", name, cycle, cycle + 1000,
               real'(count_in(r_times, cycle, cycle + 1000)) / 1000.0,
               real'(count_in(w_times, cycle, cycle + 1000)) / 1000.0);

    // Span of the W beats from 15% to 85%
    first = w_times[w_times.size() * 15 / 100];
    last = w_times[w_times.size() * 85 / 100];
    cycles = last - first;
    beats = count_in(r_times, first, last);
    lines = 0;
    starts = 0;
    foreach (w_times[i])
      if (w_times[i] >= first && w_times[i] < last) begin
        lines++;
        starts += piece_start[i];
      end
    foreach (list[i])
      $display("%s: %s, %0d bytes in %0d chains of W lines, stated W rate %0.6f", name, list[i].describe(),
               list[i].dst_size, chains[list[i].index], stated_rate(list[i]));
    $display("%s: NUM_STREAMS %0d, read latency %0d, span cycles %0d to %0d (W beats %0d to %0d of %0d)", name,
             NUM_STREAMS, latency, first, last - 1, w_times.size() * 15 / 100, w_times.size() * 85 / 100 - 1,
             w_times.size());
    open_peak = 0;
    open_sum = 0;
    for (longint unsigned cycle = first; cycle < last; cycle += 10) begin
      open = 0;
      foreach (chain_begin[c])
        open += chain_begin[c] <= cycle && cycle <= chain_end[c];
      open_sum += open;
      if (open > open_peak)
        open_peak = open;
    end
    $display("%s: chains of W lines open in the span: %0d at most, %0.1f on average", name, open_peak,
             real'(open_sum) / real'((cycles + 9) / 10));
    $display("%s: R idle cycles in the span:%s", name, idle_cycles(r_times, first, last));
    $display("%s: R beats offered and not taken in the span: %0d", name, count_in(r_held_times, first, last));
    $display("%s: W idle cycles in the span:%s", name, idle_cycles(w_times, first, last));
    $display("%s: AR bursts in the span: %s", name, burst_counts(ar_times, ar_lengths, first, last));
    $display("%s: AW bursts in the span: %s", name, burst_counts(aw_times, aw_lengths, first, last));
    $display("RATE %s ns %0d latency %0d cycles %0d r %0.6f r_idle %0d r_bound 1.000000 w %0.6f w_idle %0d w_bound %0.6f piece_starts %0d w_judged %0d",
             name, NUM_STREAMS, latency, cycles, real'(beats) / real'(cycles), cycles - beats,
             real'(lines) / real'(cycles), cycles - lines, real'(lines) / real'(lines + starts), starts, judge_w);

    // Exact counts, so a bound of 1.000000 allows no idle cycle
    if (beats < cycles)
      fail($sformatf("%s: R %0.6f beats a cycle, %0d idle cycles in a span of %0d, one beat a cycle expected",
                     name, real'(beats) / real'(cycles), cycles - beats, cycles));
    if (judge_w && lines + starts < cycles)
      fail($sformatf("%s: W %0.6f lines a cycle, %0d idle cycles in a span of %0d with %0d piece starts, %0.6f expected",
                     name, real'(lines) / real'(cycles), cycles - lines, cycles, starts,
                     real'(lines) / real'(lines + starts)));
  endtask

  // CONVERT, DEINTERLEAVE and FP32 CONVERT of aligned rows
  function automatic void aligned_rows(output dma_desc list [$], input bit one_line, input bit wide);
    longint unsigned s;
    longint unsigned d;
    s = one_line ? 64 : 32;
    d = one_line ? 32 : wide ? 128 : 64;
    list.delete();
    list.push_back(make_convert("aligned rows", OP_CONVERT, 0, 0, 1, 2, s, 16, d, 0));
    list.push_back(make_convert("aligned rows, deinterleaved", OP_DEINTERLEAVE, 0, 0, 1, 2, s, 16, d, 0));
    list.push_back(make_convert("aligned FP32 rows", OP_CONVERT, 1, 0, 1, 2, s, 16, d / 2, 0));
  endfunction

  task automatic test_rows();
    dma_desc list [$];
    aligned_rows(list, 0, 0);
    rate_case("rows", list, 200, 1);
  endtask

  task automatic test_line_rows();
    dma_desc list [$];
    aligned_rows(list, 1, 0);
    rate_case("line_rows", list, 200, 1);
  endtask

  // S outermost in the destination, so the first descriptor is split over every free context
  task automatic test_every_context();
    dma_desc list [$];
    list.push_back(make_convert("aligned rows, S outermost", OP_CONVERT, 0, 1, 0, 1, 64, 16, 64, 0));
    list.push_back(make_convert("aligned rows, S outermost, deinterleaved", OP_DEINTERLEAVE, 0, 1, 0, 1, 64, 16, 64,
                                0));
    list.push_back(make_convert("aligned FP32 rows, S outermost", OP_CONVERT, 1, 1, 0, 1, 64, 16, 32, 0));
    rate_case("every_context", list, 200, 1);
  endtask

  // 16 KB and 32 KB in turn, rows of two lines
  task automatic test_small();
    dma_desc list [$];
    for (int i = 0; i < 8; i++)
      list.push_back(make_convert(i % 2 ? "32 KB of aligned rows" : "16 KB of aligned rows", OP_CONVERT, 0, 0, 1, 2,
                                  i % 2 ? 16 : 8, 8, 64, 0));
    rate_case("small", list, 200, 1);
  endtask

  // Every other row straddles two source lines. Only R is judged, since these rows fill lines at
  // their own rate.
  task automatic test_short_rows();
    dma_desc list [$];
    list.push_back(make_convert("32-byte rows, source +48", OP_CONVERT, 0, 1, 0, 1, 64, 64, 16, 48));
    rate_case("short_rows", list, 200, 0);
  endtask

  // Four-beat bursts at a long read latency, 900 cycles unless +latency sets it
  task automatic test_latency();
    dma_desc list [$];
    int latency;
    latency = 900;
    void'($value$plusargs("latency=%d", latency));
    aligned_rows(list, 0, 1);
    rate_case("latency", list, latency, 1);
  endtask

  // RUN

  initial begin
    string test;
    int unsigned seed;
    bit answer_err;
    bit [31:0] data;
    if (!$value$plusargs("test=%s", test))
      test = "";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_axi = $test$plusargs("trace_axi");
    seed_random(seed * 7919 + test.len() * 131 + (test.len() > 0 ? test.getc(0) : 0));

    // Both resets together, from whatever state the design starts in
    #0.05;
    rst_core_n = 0;
    rst_reg_n = 0;
    #32.0;
    rst_core_n = 1;
    rst_reg_n = 1;
    @(posedge clk_core);
    fabric_rst = 0;
    repeat (8) @(posedge clk_reg);
    checks_on = 1;
    reg_access(0, ID, 0, answer_err, data);
    if (answer_err || data != 32'hB0DE_0001)
      fail($sformatf("ID reads 0x%08h after reset", data));
    reg_write(CTRL, 1);

    case (test)
      "rows": test_rows();
      "line_rows": test_line_rows();
      "every_context": test_every_context();
      "small": test_small();
      "short_rows": test_short_rows();
      "latency": test_latency();
      default: fail($sformatf("no test named '%s'", test));
    endcase

    // Quiet end
    repeat (400) @(posedge clk_core);
    if (read_bursts_open != 0 || write_bursts_open != 0)
      fail($sformatf("%0d read and %0d write bursts still open at the end", read_bursts_open, write_bursts_open));
    foreach (descs[i])
      if (descs[i].state != POPPED)
        fail($sformatf("%s never completed", descs[i].describe()));
    reg_access(0, QUEUED, 0, answer_err, data);
    if (answer_err || data != 0)
      fail($sformatf("QUEUED reads 0x%08h at the end", data));
    $display("%0d descriptors, %0d core cycles", descs.size(), core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
