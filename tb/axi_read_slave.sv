module axi_read_slave (
  input  logic         clk,
  input  logic         rst,        // the fabric's own reset, active high
  input  logic [47:0]  araddr,
  input  logic [7:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,
  output logic [511:0] rdata,
  output logic [7:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import bench_pkg::*;

  read_burst bursts [$];       // outstanding, in AR order
  read_burst current = null;   // burst on the R channel
  read_burst last_used = null;
  bit id_busy [256];
  bit ar_waiting = 0;
  logic [82:0] ar_held = '0;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = 0;
    rresp = 0;
    rlast = 0;
    foreach (id_busy[i])
      id_busy[i] = 0;
  end

  function automatic logic [82:0] ar_payload();
    return {araddr, arid, arlen, arsize, arburst, arcache, arprot, arqos};
  endfunction

  // ACCEPT AR

  function automatic void accept_ar();
    read_burst burst;
    dma_desc desc;
    longint unsigned address;
    int beats;
    int number;
    address = araddr;
    beats = arlen + 1;
    if (trace_axi)
      $display("%0d AR 0x%012h id %0d len %0d", core_cycle, address, arid, arlen);
    if (arburst != 2'd1 || arsize != 3'd6 || arlen > 3)
      fail($sformatf("AR 0x%012h: burst %0d, size %0d, len %0d", address, arburst, arsize, arlen));
    if (address[5:0] != 0)
      fail($sformatf("AR 0x%012h is not on a 64-byte boundary", address));
    if ({1'b0, address[11:6]} + arlen[6:0] > 63)
      fail($sformatf("AR 0x%012h with len %0d crosses a 4 KB boundary", address, arlen));
    if (id_busy[arid])
      fail($sformatf("AR 0x%012h reuses arid %0d before the last beat of its burst", address, arid));
    if (arlen > 3)
      beats = 4;

    desc = find_source(address & ~64'h3F, (address & ~64'h3F) + 64 * beats - 1, "AR");
    if (desc != null) begin
      if (arcache != desc.cache || arprot != desc.prot || arqos != desc.qos)
        fail($sformatf("AR 0x%012h: cache %0h prot %0h qos %0h, %s has %0h %0h %0h", address, arcache, arprot,
                       arqos, desc.describe(), desc.cache, desc.prot, desc.qos));
      check_owner(desc, 1, address, arid);
      number = desc.ar_count;
      desc.ar_count++;
      desc.ar_beats += beats;
      desc.ar_beats_owed += beats;
      if (desc.ar_count > 1 && address < desc.ar_last)
        desc.ar_backward++;
      desc.ar_last = address;
      if (desc.block_bytes > 0) begin
        longint unsigned block;
        block = (address - desc.src_base) / desc.block_bytes;
        if (!desc.block_beats.exists(block))
          desc.block_beats[block] = 0;
        desc.block_beats[block] += beats;
      end
    end
    drop_offer(ar_offered, address, arid);

    burst = new();
    burst.id = arid;
    burst.address = address & ~64'h3F;
    burst.beats = beats;
    burst.sent = 0;
    burst.due = core_cycle + random_range(read_latency_min, read_latency_max);
    burst.desc = desc;
    if (hold_by_address.exists(burst.address))
      burst.hold_group = hold_by_address[burst.address];
    // A numbered hold names the row that the AR must serve, so the AR is checked against it.
    if (desc != null && desc == hold_desc && hold_by_number.exists(number)) begin
      if (burst.address != hold_source[number] || beats != 1)
        fail($sformatf("AR %0d of %s reads 0x%012h with len %0d, expected the one line at 0x%012h", number,
                       desc.describe(), address, arlen, hold_source[number]));
      burst.hold_group = hold_by_number[number];
      burst.feeds_known = 1;
      burst.feeds = hold_feeds[number];
      if (!reads_owed.exists(burst.feeds))
        reads_owed[burst.feeds] = 0;
      reads_owed[burst.feeds]++;
    end
    if (burst.hold_group >= 0) begin
      burst.due = '1;
      held_bursts.push_back(burst);
    end
    bursts.push_back(burst);
    id_busy[arid] = 1;
    read_bursts_open = bursts.size();
    if (bursts.size() > ar_outstanding_peak)
      ar_outstanding_peak = bursts.size();
    r_beats_outstanding += beats;
    if (r_beats_outstanding > r_beats_peak)
      r_beats_peak = r_beats_outstanding;
  endfunction

  // CHOOSE THE NEXT BEAT

  function automatic read_burst pick();
    read_burst ready [$];
    int start;
    if (bursts.size() == 0)
      return null;
    if (read_order == ORDER_FIFO)
      return bursts[0].due <= core_cycle ? bursts[0] : null;
    if (read_order == ORDER_RANDOM && current != null)
      return current;
    foreach (bursts[i])
      if (bursts[i].due <= core_cycle)
        ready.push_back(bursts[i]);
    if (ready.size() == 0)
      return null;
    if (read_order == ORDER_ROTATE) begin
      start = 0;
      foreach (ready[i])
        if (last_used != null && ready[i] == last_used)
          start = i + 1;
      return ready[start % ready.size()];
    end
    return ready[random32() % ready.size()];
  endfunction

  function automatic void beat_taken();
    read_burst burst;
    longint unsigned line_address;
    burst = current;
    if (burst == null) begin
      fail("R handshake with no beat presented by the read model");
      return;
    end
    line_address = burst.address + 64 * burst.sent;
    if (trace_axi)
      $display("%0d R 0x%012h id %0d resp %0d last %0d", core_cycle, line_address, burst.id, rresp, rlast);
    if (record_times) begin
      r_times.push_back(core_cycle);
      r_lines.push_back(line_address);
      r_burst_beats.push_back(burst.beats);
      r_owners.push_back(burst.desc);
    end
    if (burst.desc != null) begin
      burst.desc.ar_beats_owed--;
      if (rresp != 2'd0)
        burst.desc.note_read_error(line_address);
    end
    burst.sent++;
    r_beats_outstanding--;
    last_used = burst;
    if (record_lines)
      r_line_cycle[line_address] = core_cycle;
    if (burst.sent == burst.beats) begin
      if (burst.feeds_known)
        reads_owed[burst.feeds]--;
      foreach (bursts[i])
        if (bursts[i] == burst) begin
          bursts.delete(i);
          break;
        end
      id_busy[burst.id] = 0;
      read_bursts_open = bursts.size();
      current = null;
    end else if (read_order != ORDER_RANDOM && read_order != ORDER_FIFO) begin
      current = null;
    end
  endfunction

  function automatic void present(read_burst burst);
    bit error;
    bit [511:0] line;
    line = read_line(burst.address + 64 * burst.sent);
    error = burst.desc != null && burst.desc.r_error_percent > 0 && chance(burst.desc.r_error_percent);
    current = burst;
    rvalid <= 1;
    rid <= burst.id[7:0];
    rlast <= burst.sent == burst.beats - 1;
    rresp <= error ? (chance(50) ? 2'd2 : 2'd3) : 2'd0;
    rdata <= error ? ~line : line;
  endfunction

  // CHANNELS

  always @(posedge clk) begin
    if (rst) begin
      bursts.delete();
      current = null;
      last_used = null;
      foreach (id_busy[i])
        id_busy[i] = 0;
      read_bursts_open = 0;
      r_beats_outstanding = 0;
      ar_waiting = 0;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin
      if (ar_waiting && !(arvalid && ar_payload() == ar_held))
        fail("AR changed or dropped before arready");
      if (ar_snapshot_edges > 0) begin
        if (arvalid)
          note_offer(ar_offered, araddr, arid);
        ar_snapshot_edges--;
      end

      if (arvalid && arready)
        accept_ar();
      ar_waiting = arvalid && !arready;
      ar_held = ar_payload();

      if (rvalid && rready)
        beat_taken();
      if (!rvalid || rready) begin
        read_burst next;
        next = chance(r_gap_percent) ? null : pick();
        if (next != null) begin
          present(next);
        end else begin
          rvalid <= 0;
          rlast <= 0;
          if (read_order != ORDER_RANDOM)
            current = null;
        end
      end

      arready <= !chance(ar_stall_percent);
    end
  end

endmodule
