module axi_write_slave (
  input  logic         clk,
  input  logic         rst,        // the fabric's own reset, active high
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awid,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  import bench_pkg::*;

  write_burst open_bursts [$];   // AW taken, W beats still due, in AW order
  write_burst waiting [$];       // all W beats in, B not yet taken, in AW order
  write_burst answering = null;  // burst whose B is on the channel
  bit aw_waiting = 0;
  logic [82:0] aw_held = '0;
  bit w_waiting = 0;
  logic [576:0] w_held = '0;
  write_burst w_continued = null;  // burst whose next beat is due in this cycle

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
  end

  function automatic logic [82:0] aw_payload();
    return {awaddr, awid, awlen, awsize, awburst, awcache, awprot, awqos};
  endfunction

  // ACCEPT AW

  function automatic void accept_aw();
    write_burst burst;
    dma_desc desc;
    longint unsigned address;
    int beats;
    address = awaddr;
    beats = awlen > 3 ? 4 : awlen + 1;
    if (trace_axi)
      $display("%0d AW 0x%012h id %0d len %0d", core_cycle, address, awid, awlen);
    if (awburst != 2'd1 || awsize != 3'd6 || awlen > 3)
      fail($sformatf("AW 0x%012h: burst %0d, size %0d, len %0d", address, awburst, awsize, awlen));
    if (address[5:0] != 0)
      fail($sformatf("AW 0x%012h is not on a 64-byte boundary", address));
    if ({1'b0, address[11:6]} + awlen[6:0] > 63)
      fail($sformatf("AW 0x%012h with len %0d crosses a 4 KB boundary", address, awlen));
    if (awid > 63)
      fail($sformatf("AW 0x%012h has awid %0d, not a queue slot", address, awid));
    if (record_lines)
      aw_cycle[address] = core_cycle;
    for (int i = 0; i < beats; i++) begin
      longint unsigned line;
      line = (address & ~64'h3F) + 64 * i;
      if (reads_owed.exists(line) && reads_owed[line] > 0)
        fail($sformatf("AW 0x%012h covers line 0x%012h before %0d held reads that feed it have returned", address,
                       line, reads_owed[line]));
    end

    desc = find_dest(address & ~64'h3F, (address & ~64'h3F) + 64 * beats - 1, "AW");
    if (desc != null) begin
      if (awcache != desc.cache || awprot != desc.prot || awqos != desc.qos)
        fail($sformatf("AW 0x%012h: cache %0h prot %0h qos %0h, %s has %0h %0h %0h", address, awcache, awprot,
                       awqos, desc.describe(), desc.cache, desc.prot, desc.qos));
      check_owner(desc, 0, address, awid);
      if (desc.awid < 0) begin
        foreach (descs[i])
          if (descs[i] != desc && descs[i].awid == awid && descs[i].epoch == desc.epoch &&
              descs[i].state inside {PUSHED, UNKNOWN, DONE})
            fail($sformatf("AW of %s uses awid %0d, the slot of %s which is still queued", desc.describe(), awid,
                           descs[i].describe()));
        desc.awid = awid;
      end else if (desc.awid != awid) begin
        fail($sformatf("AW of %s uses awid %0d after %0d", desc.describe(), awid, desc.awid));
      end
      desc.aw_count++;
      desc.w_beats_owed += beats;
      desc.b_owed++;
    end
    drop_offer(aw_offered, address, awid);

    burst = new();
    burst.id = awid;
    burst.address = address & ~64'h3F;
    burst.beats = beats;
    burst.received = 0;
    burst.desc = desc;
    burst.error = desc != null && desc.b_error_percent > 0 && chance(desc.b_error_percent);
    burst.dropped = burst.error && chance(50);
    open_bursts.push_back(burst);
    write_bursts_open = open_bursts.size() + waiting.size();
  endfunction

  // W BEATS

  function automatic void take_w();
    write_burst burst;
    longint unsigned line_address;
    bit in_window;
    if (record_times)
      w_times.push_back(core_cycle);
    if (open_bursts.size() == 0) begin
      fail("W beat with no AW before it");
      return;
    end
    burst = open_bursts[0];
    line_address = burst.address + 64 * burst.received;
    if (record_times) begin
      w_lines.push_back(line_address);
      w_owners.push_back(burst.desc);
    end
    if (trace_axi)
      $display("%0d W 0x%012h strobes 0x%016h last %0d", core_cycle, line_address, wstrb, wlast);
    if (wlast != (burst.received == burst.beats - 1))
      fail($sformatf("W beat %0d of %0d of the burst at 0x%012h has wlast %0d", burst.received + 1, burst.beats,
                     burst.address, wlast));
    // W beats leave in order, so those first offered in the reset's window come first.
    in_window = w_taken_since_reset < w_offered;
    w_taken_since_reset++;
    if (burst.desc != null) begin
      burst.desc.w_beats_owed--;
      if (burst.desc.state == ABANDONED && wstrb != 0 && !in_window)
        fail($sformatf("W beat at 0x%012h of %s carries strobes, yet it was not on offer by core edge %0d after the reset",
                       line_address, burst.desc.describe(), RESET_OFFER_EDGES));
      burst.desc.check_w_beat(line_address, wdata, wstrb);
    end
    if (!burst.dropped)
      write_line(line_address, wdata, wstrb);
    burst.received++;
    if (burst.received < burst.beats)
      w_continued = burst;
    if (burst.received == burst.beats) begin
      void'(open_bursts.pop_front());
      burst.due = core_cycle + random_range(write_latency_min, write_latency_max);
      waiting.push_back(burst);
    end
  endfunction

  // B RESPONSES

  function automatic write_burst pick();
    write_burst ready [$];
    bit seen [int];
    foreach (waiting[i]) begin
      if (!seen.exists(waiting[i].id) && waiting[i].due <= core_cycle)
        ready.push_back(waiting[i]);
      seen[waiting[i].id] = 1;
    end
    if (ready.size() == 0)
      return null;
    return ready[random32() % ready.size()];
  endfunction

  function automatic void b_taken();
    write_burst burst;
    burst = answering;
    if (trace_axi)
      $display("%0d B 0x%012h id %0d resp %0d", core_cycle, burst.address, burst.id, bresp);
    foreach (waiting[i])
      if (waiting[i] == burst) begin
        waiting.delete(i);
        break;
      end
    if (burst.desc != null) begin
      burst.desc.b_count++;
      burst.desc.b_owed--;
      if (burst.error)
        burst.desc.b_error_bursts++;
    end
    answering = null;
    write_bursts_open = open_bursts.size() + waiting.size();
  endfunction

  // CHANNELS

  always @(posedge clk) begin
    if (rst) begin
      open_bursts.delete();
      waiting.delete();
      answering = null;
      write_bursts_open = 0;
      aw_waiting = 0;
      w_waiting = 0;
      w_continued = null;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
    end else begin
      if (aw_waiting && !(awvalid && aw_payload() == aw_held))
        fail("AW changed or dropped before awready");
      if (w_waiting && !(wvalid && {wdata, wstrb, wlast} == w_held))
        fail("W beat changed or dropped before wready");

      // The burst buffer holds a burst's lines before its AW goes out, so once a burst has
      // started its beats follow one a cycle. Bursts finished in the drain after a core reset
      // are exempt.
      if (w_continued != null && !wvalid && w_continued.desc != null && w_continued.desc.state != ABANDONED)
        fail($sformatf("W beat %0d of %0d of the burst at 0x%012h is not offered in the cycle after beat %0d",
                       w_continued.received + 1, w_continued.beats, w_continued.address, w_continued.received));
      w_continued = null;
      if (aw_snapshot_edges > 0) begin
        if (awvalid)
          note_offer(aw_offered, awaddr, awid);
        if (wvalid && (aw_snapshot_edges == RESET_OFFER_EDGES || !w_waiting))
          w_offered++;
        aw_snapshot_edges--;
      end

      if (awvalid && awready)
        accept_aw();
      if (wvalid && wready)
        take_w();
      aw_waiting = awvalid && !awready;
      aw_held = aw_payload();
      w_waiting = wvalid && !wready;
      w_held = {wdata, wstrb, wlast};

      if (bvalid && bready)
        b_taken();
      if (!bvalid || bready) begin
        write_burst next;
        next = chance(b_gap_percent) ? null : pick();
        if (next != null) begin
          answering = next;
          bvalid <= 1;
          bid <= next.id[7:0];
          bresp <= next.error ? 2'd2 : 2'd0;
        end else begin
          bvalid <= 0;
        end
      end

      if (aw_closed)
        awready <= 0;
      else
        awready <= aw_after_w ? open_bursts.size() == 0 : !chance(aw_stall_percent);
      wready <= !chance(w_stall_percent);
    end
  end

endmodule
