package bench_pkg;

  // RUN STATE

  longint unsigned core_cycle = 0;
  int unsigned error_count = 0;
  int unsigned error_limit = 20;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: core cycle %0d: %s", core_cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS

  // Own generator, seeded from +seed, so a run repeats exactly in every simulator.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ ({32'h0, seed} * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + random32() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  // MEMORY

  // Lines the write slave has stored; every other byte reads as fill_byte of its address.
  bit [511:0] memory [longint unsigned];

  function automatic bit [7:0] fill_byte(longint unsigned address);
    longint unsigned mixed;
    mixed = (address + 64'h5851_F42D_4C95_7F2D) * 64'h9E37_79B9_7F4A_7C15;
    return mixed[63:56] ^ mixed[35:28];
  endfunction

  function automatic bit [511:0] read_line(longint unsigned line_address);
    bit [511:0] data;
    if (memory.exists(line_address))
      return memory[line_address];
    for (int i = 0; i < 64; i++)
      data[8*i +: 8] = fill_byte(line_address + i);
    return data;
  endfunction

  function automatic bit [7:0] read_byte(longint unsigned address);
    longint unsigned line_address;
    bit [511:0] line;
    line_address = address & ~64'h3F;
    if (!memory.exists(line_address))
      return fill_byte(address);
    line = memory[line_address];
    return line[8*(address & 63) +: 8];
  endfunction

  function automatic void write_line(longint unsigned line_address, bit [511:0] data, bit [63:0] strobe);
    bit [511:0] line;
    if (strobe == 0)
      return;
    line = read_line(line_address);
    for (int i = 0; i < 64; i++)
      if (strobe[i])
        line[8*i +: 8] = data[8*i +: 8];
    memory[line_address] = line;
  endfunction

  // ORDER CODES

  // Dimension held at each level of an order code (0 = b, 1 = s, 2 = h), outermost first.
  function automatic int order_dim(int unsigned order, int level);
    int dims[6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    return dims[order][level];
  endfunction

  function automatic longint unsigned row_index(int unsigned order, longint unsigned index[3], longint unsigned size[3]);
    int outer;
    int middle;
    int inner;
    outer = order_dim(order, 0);
    middle = order_dim(order, 1);
    inner = order_dim(order, 2);
    return (index[outer] * size[middle] + index[middle]) * size[inner] + index[inner];
  endfunction

  function automatic void split_row(int unsigned order, longint unsigned row, longint unsigned size[3],
                                    output longint unsigned index[3]);
    int outer;
    int middle;
    int inner;
    outer = order_dim(order, 0);
    middle = order_dim(order, 1);
    inner = order_dim(order, 2);
    index[inner] = row % size[inner];
    row = row / size[inner];
    index[middle] = row % size[middle];
    index[outer] = row / size[middle];
  endfunction

  // DESCRIPTOR AND REFERENCE MODEL

  localparam int OP_CONVERT = 0;
  localparam int OP_UNPACK = 1;
  localparam int OP_DEINTERLEAVE = 2;

  typedef enum int {
    STAGED,      // built, not pushed
    PUSHED,      // acknowledged, record not yet read
    UNKNOWN,     // PUSH sent, or cut off by a register reset, outcome not known
    DONE,        // record read, not popped
    POPPED,
    REJECTED,    // PUSH answered with reg_err
    ABANDONED,   // flushed by a core reset alone
    DROPPED      // cleared by both resets together
  } desc_state_t;

  class dma_desc;
    bit [255:0] bits;

    int unsigned opcode;
    bit fp32;
    int unsigned src_order;
    int unsigned dst_order;
    bit fence;
    bit [7:0] tag;
    bit [3:0] cache;
    bit [2:0] prot;
    bit [3:0] qos;
    longint unsigned b;
    longint unsigned s;
    longint unsigned h;
    longint unsigned d;
    longint unsigned src_base;
    longint unsigned dst_base;
    longint unsigned seq_offset;
    longint unsigned seq_len;
    longint unsigned pad_len;

    longint unsigned esize;
    bit valid;
    longint unsigned dst_size;    // bytes written
    longint unsigned src_lo;      // bytes read
    longint unsigned src_hi;

    // bench bookkeeping
    string name;
    int index;
    int epoch;
    int seq;
    desc_state_t state;
    int r_error_percent;
    int b_error_percent;
    int r_error_beats;
    int b_error_bursts;
    int ar_count;
    int aw_count;
    int b_count;
    int ar_beats;
    int ar_beats_owed;
    int w_beats_owed;
    int b_owed;
    longint unsigned ar_last;       // address of the latest AR
    int ar_backward;                // ARs below the one before
    longint unsigned block_bytes;   // source block size for block_beats, 0 for none
    int block_beats [longint unsigned];
    int awid;
    longint unsigned written_bytes;
    bit [63:0] written [longint unsigned];
    bit must_fail [longint unsigned];
    bit may_fail [longint unsigned];
    longint unsigned error_line [$];
    int error_group [$];
    int error_groups;

    function new();
      bits = '0;
      name = "";
      index = -1;
      epoch = 0;
      seq = -1;
      state = STAGED;
      r_error_percent = 0;
      b_error_percent = 0;
      r_error_beats = 0;
      b_error_bursts = 0;
      ar_count = 0;
      aw_count = 0;
      b_count = 0;
      ar_beats = 0;
      ar_beats_owed = 0;
      w_beats_owed = 0;
      b_owed = 0;
      ar_last = 0;
      ar_backward = 0;
      block_bytes = 0;
      awid = -1;
      written_bytes = 0;
      error_groups = 0;
      opcode = 0;
      fp32 = 0;
      src_order = 0;
      dst_order = 0;
      fence = 0;
      tag = 0;
      cache = 0;
      prot = 0;
      qos = 0;
      b = 0;
      s = 0;
      h = 0;
      d = 0;
      src_base = 0;
      dst_base = 0;
      seq_offset = 0;
      seq_len = 0;
      pad_len = 0;
      decode();
    endfunction

    function void pack();
      bits = '0;
      bits[1:0] = opcode[1:0];
      bits[2] = fp32;
      bits[5:3] = src_order[2:0];
      bits[8:6] = dst_order[2:0];
      bits[9] = fence;
      bits[23:16] = tag;
      bits[27:24] = cache;
      bits[30:28] = prot;
      bits[47:32] = b[15:0];
      bits[63:48] = s[15:0];
      bits[79:64] = h[15:0];
      bits[95:80] = d[15:0];
      bits[143:96] = src_base[47:0];
      bits[147:144] = qos;
      bits[207:160] = dst_base[47:0];
      bits[223:208] = seq_offset[15:0];
      bits[239:224] = seq_len[15:0];
      bits[255:240] = pad_len[15:0];
      decode();
    endfunction

    // Fields and validity from the bits, as the block sees them.
    function void decode();
      bit [127:0] size;
      bit [127:0] token;
      bit [127:0] src_end;
      bit [127:0] dst_end;
      bit [127:0] limit;
      opcode = bits[1:0];
      fp32 = bits[2];
      src_order = bits[5:3];
      dst_order = bits[8:6];
      fence = bits[9];
      tag = bits[23:16];
      cache = bits[27:24];
      prot = bits[30:28];
      b = bits[47:32];
      s = bits[63:48];
      h = bits[79:64];
      d = bits[95:80];
      src_base = bits[143:96];
      qos = bits[147:144];
      dst_base = bits[207:160];
      seq_offset = bits[223:208];
      seq_len = bits[239:224];
      pad_len = bits[255:240];
      esize = fp32 ? 4 : 2;
      limit = 128'h1 << 48;

      valid = 1;
      if (opcode == 3)
        valid = 0;
      if (opcode != OP_UNPACK && (src_order > 5 || dst_order > 5))
        valid = 0;
      if (bits[15:10] != 0 || bits[31] != 0 || bits[159:148] != 0)
        valid = 0;
      if (opcode != OP_UNPACK && (b == 0 || s == 0 || h == 0 || d == 0))
        valid = 0;
      if (opcode == OP_UNPACK && (h == 0 || d == 0 || pad_len == 0 || seq_len > pad_len))
        valid = 0;
      if (src_base % esize != 0 || dst_base % esize != 0)
        valid = 0;

      token = 128'(h) * 128'(d) * 128'(esize);
      if (opcode == OP_UNPACK) begin
        size = 128'(pad_len) * token;
        src_end = 128'(src_base) + (128'(seq_offset) + 128'(seq_len)) * token;
        dst_end = 128'(dst_base) + size;
        src_lo = src_base + seq_offset * token[63:0];
        src_hi = src_lo + seq_len * token[63:0];
      end else begin
        size = 128'(b) * 128'(s) * token;
        src_end = 128'(src_base) + size;
        dst_end = 128'(dst_base) + size;
        src_lo = src_base;
        src_hi = src_base + size[63:0];
      end
      if (src_end > limit || dst_end > limit)
        valid = 0;
      dst_size = size[63:0];
      if (!valid) begin
        dst_size = 0;
        src_lo = 0;
        src_hi = 0;
      end
    endfunction

    // Source byte address of destination byte offset; padding bytes are zero.
    function longint unsigned source_of(longint unsigned offset, output bit padding);
      longint unsigned token;
      longint unsigned element;
      longint unsigned row;
      longint unsigned index[3];
      longint unsigned size[3];
      longint unsigned swapped[3];
      longint unsigned src_row;
      padding = 0;
      if (opcode == OP_UNPACK) begin
        token = h * d * esize;
        if (offset / token >= seq_len) begin
          padding = 1;
          return 0;
        end
        return src_lo + offset;
      end
      element = offset / esize;
      row = element / d;
      size = '{b, s, h};
      split_row(dst_order, row, size, index);
      if (opcode == OP_DEINTERLEAVE) begin
        swapped = '{index[1], index[0], index[2]};
        size = '{s, b, h};
        src_row = row_index(src_order, swapped, size);
      end else begin
        src_row = row_index(src_order, index, size);
      end
      return src_base + (src_row * d + element % d) * esize + offset % esize;
    endfunction

    // Destination byte address of a source byte inside [src_lo, src_hi).
    function longint unsigned dest_of(longint unsigned address);
      longint unsigned offset;
      longint unsigned element;
      longint unsigned src_row;
      longint unsigned index[3];
      longint unsigned size[3];
      longint unsigned swapped[3];
      if (opcode == OP_UNPACK)
        return dst_base + (address - src_lo);
      offset = address - src_base;
      element = offset / esize;
      src_row = element / d;
      if (opcode == OP_DEINTERLEAVE) begin
        size = '{s, b, h};
        split_row(src_order, src_row, size, swapped);
        index = '{swapped[1], swapped[0], swapped[2]};
      end else begin
        size = '{b, s, h};
        split_row(src_order, src_row, size, index);
      end
      size = '{b, s, h};
      return dst_base + (row_index(dst_order, index, size) * d + element % d) * esize + offset % esize;
    endfunction

    function bit [7:0] expected_byte(longint unsigned address);
      bit padding;
      longint unsigned source;
      source = source_of(address - dst_base, padding);
      if (padding)
        return 8'h00;
      return read_byte(source);
    endfunction

    function longint unsigned dst_end();
      return dst_base + dst_size;
    endfunction

    function bit [63:0] line_mask(longint unsigned line_address);
      bit [63:0] mask;
      mask = 0;
      for (int i = 0; i < 64; i++)
        if (line_address + i >= dst_base && line_address + i < dst_end())
          mask[i] = 1;
      return mask;
    endfunction

    function bit in_source_hull(longint unsigned first, longint unsigned last);
      return valid && src_hi > src_lo && first >= (src_lo & ~64'h3F) && last < ((src_hi + 63) & ~64'h3F);
    endfunction

    function bit in_dest_hull(longint unsigned first, longint unsigned last);
      return valid && dst_size > 0 && first >= (dst_base & ~64'h3F) && last < ((dst_end() + 63) & ~64'h3F);
    endfunction

    function bit touches_source(longint unsigned first, longint unsigned last);
      return valid && src_hi > src_lo && first < ((src_hi + 63) & ~64'h3F) && last >= (src_lo & ~64'h3F);
    endfunction

    function bit touches_dest(longint unsigned first, longint unsigned last);
      return valid && dst_size > 0 && first < ((dst_end() + 63) & ~64'h3F) && last >= (dst_base & ~64'h3F);
    endfunction

    function bit live();
      return state == PUSHED || state == UNKNOWN;
    endfunction

    function string describe();
      return $sformatf("descriptor %0d (%s, tag 0x%02h, seq %0d)", index, name, tag, seq);
    endfunction

    // R beat with an error response for source line line_address.
    function void note_read_error(longint unsigned line_address);
      longint unsigned lines [$];
      longint unsigned target;
      bit seen;
      r_error_beats++;
      for (longint unsigned address = line_address; address < line_address + 64; address += esize) begin
        if (address < src_lo || address >= src_hi)
          continue;
        target = dest_of(address) & ~64'h3F;
        seen = 0;
        foreach (lines[i])
          if (lines[i] == target)
            seen = 1;
        if (!seen)
          lines.push_back(target);
      end
      foreach (lines[i]) begin
        may_fail[lines[i]] = 1;
        error_line.push_back(lines[i]);
        error_group.push_back(error_groups);
      end
      if (lines.size() == 1)
        must_fail[lines[0]] = 1;
      error_groups++;
    endfunction

    // One accepted W beat of this descriptor.
    function void check_w_beat(longint unsigned line_address, bit [511:0] data, bit [63:0] strobe);
      bit [63:0] old_mask;
      bit [7:0] expected;
      int reported;
      if (strobe == 0)
        return;
      if (must_fail.exists(line_address))
        fail($sformatf("%s: line 0x%012h received data from an R error beat but is written with strobes 0x%016h",
                       describe(), line_address, strobe));
      old_mask = written.exists(line_address) ? written[line_address] : 64'h0;
      reported = 0;
      for (int i = 0; i < 64; i++) begin
        if (!strobe[i])
          continue;
        if (line_address + i < dst_base || line_address + i >= dst_end()) begin
          if (reported < 1)
            fail($sformatf("%s: strobe on byte 0x%012h outside the destination [0x%012h, 0x%012h)",
                           describe(), line_address + i, dst_base, dst_end()));
          reported++;
          continue;
        end
        if (old_mask[i]) begin
          if (reported < 1)
            fail($sformatf("%s: byte 0x%012h written twice", describe(), line_address + i));
          reported++;
          continue;
        end
        expected = expected_byte(line_address + i);
        if (data[8*i +: 8] != expected) begin
          if (reported < 1)
            fail($sformatf("%s: byte 0x%012h is 0x%02h, expected 0x%02h", describe(), line_address + i,
                           data[8*i +: 8], expected));
          reported++;
        end
      end
      written[line_address] = old_mask | strobe;
      written_bytes += $countones(strobe & ~old_mask);
    endfunction

    function int expected_status();
      if (!valid)
        return 2;
      if (r_error_beats > 0 || b_error_bursts > 0)
        return 1;
      return 0;
    endfunction

    // Everything that must hold once the completion record is seen.
    function void check_complete(int status);
      longint unsigned first;
      longint unsigned line;
      bit [63:0] mask;
      bit [63:0] got;
      bit group_ok [int];
      if (status != expected_status())
        fail($sformatf("%s: completion status %0d, expected %0d (R error beats %0d, B error bursts %0d)",
                       describe(), status, expected_status(), r_error_beats, b_error_bursts));
      if (!valid) begin
        if (ar_count != 0 || aw_count != 0)
          fail($sformatf("%s: invalid descriptor made %0d AR and %0d AW", describe(), ar_count, aw_count));
        return;
      end
      if (b_count != aw_count || w_beats_owed != 0 || ar_beats_owed != 0)
        fail($sformatf("%s: completed with %0d of %0d B responses, %0d W beats and %0d R beats owed",
                       describe(), b_count, aw_count, w_beats_owed, ar_beats_owed));
      if (written_bytes == dst_size)
        return;
      if (r_error_beats == 0) begin
        fail($sformatf("%s: completed with %0d of %0d destination bytes written", describe(), written_bytes, dst_size));
        return;
      end
      first = dst_base & ~64'h3F;
      for (line = first; line < dst_end(); line += 64) begin
        mask = line_mask(line);
        got = written.exists(line) ? written[line] : 64'h0;
        if (got != mask && !may_fail.exists(line))
          fail($sformatf("%s: line 0x%012h has strobes 0x%016h of 0x%016h and received no R error beat",
                         describe(), line, got, mask));
      end
      foreach (error_line[i]) begin
        got = written.exists(error_line[i]) ? written[error_line[i]] : 64'h0;
        if (got != line_mask(error_line[i]))
          group_ok[error_group[i]] = 1;
      end
      for (int g = 0; g < error_groups; g++)
        if (!group_ok.exists(g))
          fail($sformatf("%s: every line fed by R error beat %0d was written with data", describe(), g));
    endfunction
  endclass


  // FABRIC SETTINGS

  localparam int ORDER_FIFO = 0;        // bursts in AR order, beats back to back
  localparam int ORDER_RANDOM = 1;      // bursts in any order, beats of one burst together
  localparam int ORDER_INTERLEAVE = 2;  // a random ready burst for every beat
  localparam int ORDER_ROTATE = 3;      // ready bursts take turns beat by beat

  int read_order = ORDER_FIFO;
  int read_latency_min = 20;
  int read_latency_max = 20;
  int ar_stall_percent = 0;
  int r_gap_percent = 0;
  int write_latency_min = 10;
  int write_latency_max = 10;
  int aw_stall_percent = 0;
  int w_stall_percent = 0;
  int b_gap_percent = 0;
  bit aw_after_w = 0;                   // AW taken only while no W beat is owed
  bit aw_closed = 0;                    // no AW taken while set

  // Held reads wait for release_reads() or release_group(). A read is held by its address, or
  // by its number among the ARs of hold_desc, which also names the destination line it feeds.
  int hold_by_address [longint unsigned];       // group
  dma_desc hold_desc = null;
  int hold_by_number [int];                     // group
  longint unsigned hold_source [int];           // source line that the AR must read
  longint unsigned hold_feeds [int];            // destination line
  int reads_owed [longint unsigned];            // held reads not yet returned, by destination line

  function automatic void fabric_fixed(int read_latency, int write_latency);
    read_order = ORDER_FIFO;
    read_latency_min = read_latency;
    read_latency_max = read_latency;
    write_latency_min = write_latency;
    write_latency_max = write_latency;
    ar_stall_percent = 0;
    r_gap_percent = 0;
    aw_stall_percent = 0;
    w_stall_percent = 0;
    b_gap_percent = 0;
    aw_after_w = 0;
    aw_closed = 0;
    clear_holds();
  endfunction

  function automatic void fabric_random(int order, int latency_min, int latency_max, int stall_percent);
    read_order = order;
    read_latency_min = latency_min;
    read_latency_max = latency_max;
    write_latency_min = 1;
    write_latency_max = latency_max / 2 + 1;
    ar_stall_percent = stall_percent;
    r_gap_percent = stall_percent;
    aw_stall_percent = stall_percent;
    w_stall_percent = stall_percent;
    b_gap_percent = stall_percent;
    aw_after_w = 0;
    aw_closed = 0;
    clear_holds();
  endfunction

  class read_burst;
    int id;
    longint unsigned address;
    int beats;
    int sent;
    longint unsigned due;
    dma_desc desc;
    int hold_group = -1;
    bit feeds_known = 0;
    longint unsigned feeds;
  endclass

  class write_burst;
    int id;
    longint unsigned address;
    int beats;
    int received;
    longint unsigned due;
    bit error;
    bit dropped;
    dma_desc desc;
  endclass

  read_burst held_bursts [$];

  // Rules only; reads already held stay held.
  function automatic void clear_holds();
    hold_by_address.delete();
    hold_desc = null;
    hold_by_number.delete();
    hold_source.delete();
    hold_feeds.delete();
  endfunction

  function automatic void hold_read(longint unsigned address, int group = 0);
    hold_by_address[address] = group;
  endfunction

  // AR number index of desc must read source_line, and it feeds destination line feeds.
  function automatic void hold_numbered_read(dma_desc desc, int index, longint unsigned source_line,
                                             longint unsigned feeds, int group);
    hold_desc = desc;
    hold_by_number[index] = group;
    hold_source[index] = source_line;
    hold_feeds[index] = feeds;
  endfunction

  function automatic void release_reads();
    foreach (held_bursts[i])
      held_bursts[i].due = core_cycle + read_latency_min;
    held_bursts.delete();
    clear_holds();
  endfunction

  function automatic void release_group(int group);
    read_burst kept [$];
    longint unsigned done [$];
    foreach (held_bursts[i])
      if (held_bursts[i].hold_group == group)
        held_bursts[i].due = core_cycle + read_latency_min;
      else
        kept.push_back(held_bursts[i]);
    held_bursts = kept;
    foreach (hold_by_address[address])
      if (hold_by_address[address] == group)
        done.push_back(address);
    foreach (done[i])
      hold_by_address.delete(done[i]);
  endfunction

  bit trace_axi = 0;
  bit trace_reg = 0;

  // Open bursts at the fabric models, for the idle check at the end
  int read_bursts_open = 0;
  int write_bursts_open = 0;
  longint unsigned r_times [$];
  longint unsigned w_times [$];
  bit record_times = 0;

  // Beside r_times and w_times, for the workload's windows
  longint unsigned r_lines [$];
  int r_burst_beats [$];
  dma_desc r_owners [$];
  longint unsigned w_lines [$];
  dma_desc w_owners [$];

  // Last R beat of each source line and AW of each destination address, while record_lines is set
  longint unsigned r_line_cycle [longint unsigned];
  longint unsigned aw_cycle [longint unsigned];
  bit record_lines = 0;

  // SCOREBOARD

  dma_desc descs [$];          // every descriptor built in the run
  dma_desc records [$];        // pushed and not popped, push order
  int unsigned next_seq = 0;
  int unsigned core_epoch = 0;
  int unsigned full_resets = 0;

  // AR, AW and W first offered in the first edges after a core reset alone fell; they go
  // out as normal transfers. The port acts at the third edge, or at the fourth when its
  // synchronizer resolves late, and the pins cannot show which, so the fourth is taken.
  localparam int RESET_OFFER_EDGES = 4;

  typedef struct {
    longint unsigned address;
    int id;
  } address_offer;

  address_offer ar_offered [$];
  address_offer aw_offered [$];
  int w_offered = 0;           // W beats, counted in pin order from the reset
  int w_taken_since_reset = 0;

  int ar_outstanding_peak = 0;
  int r_beats_outstanding = 0;
  int r_beats_peak = 0;
  int ar_snapshot_edges = 0;   // edges of the window still to come
  int aw_snapshot_edges = 0;

  function automatic void add_desc(dma_desc desc);
    desc.index = descs.size();
    descs.push_back(desc);
  endfunction

  function automatic dma_desc find_source(longint unsigned first, longint unsigned last, string channel);
    dma_desc found;
    found = null;
    foreach (descs[i]) begin
      if (descs[i].state == STAGED || descs[i].state == REJECTED)
        continue;
      if (descs[i].touches_source(first, last)) begin
        if (!descs[i].in_source_hull(first, last))
          fail($sformatf("%s 0x%012h..0x%012h runs outside the source of %s", channel, first, last,
                         descs[i].describe()));
        found = descs[i];
      end
    end
    if (found == null)
      fail($sformatf("%s 0x%012h..0x%012h reads no queued descriptor's source", channel, first, last));
    return found;
  endfunction

  function automatic dma_desc find_dest(longint unsigned first, longint unsigned last, string channel);
    dma_desc found;
    found = null;
    foreach (descs[i]) begin
      if (descs[i].state == STAGED || descs[i].state == REJECTED)
        continue;
      if (descs[i].touches_dest(first, last)) begin
        if (!descs[i].in_dest_hull(first, last))
          fail($sformatf("%s 0x%012h..0x%012h runs outside the destination of %s", channel, first, last,
                         descs[i].describe()));
        found = descs[i];
      end
    end
    if (found == null)
      fail($sformatf("%s 0x%012h..0x%012h writes no queued descriptor's destination", channel, first, last));
    return found;
  endfunction

  // A valid descriptor is queued and its record has not been seen.
  function automatic bit work_pending();
    foreach (records[i])
      if (records[i].state == PUSHED && records[i].valid)
        return 1;
    return 0;
  endfunction

  // AXI traffic still owed for descriptors abandoned by a core reset.
  function automatic int drain_owed();
    int owed;
    owed = ar_offered.size() + aw_offered.size();
    foreach (descs[i])
      if (descs[i].state == ABANDONED)
        owed += descs[i].ar_beats_owed + descs[i].w_beats_owed + descs[i].b_owed;
    return owed;
  endfunction

  // OFFERS AT A CORE RESET

  function automatic bit find_offer(address_offer offers [$], longint unsigned address, int id);
    foreach (offers[i])
      if (offers[i].address == address && offers[i].id == id)
        return 1;
    return 0;
  endfunction

  function automatic void note_offer(ref address_offer offers [$], input longint unsigned address, input int id);
    address_offer offer;
    if (find_offer(offers, address, id))
      return;
    offer.address = address;
    offer.id = id;
    offers.push_back(offer);
  endfunction

  function automatic void drop_offer(ref address_offer offers [$], input longint unsigned address, input int id);
    foreach (offers[i])
      if (offers[i].address == address && offers[i].id == id) begin
        offers.delete(i);
        return;
      end
  endfunction

  // Common checks on a new AR or AW that belongs to desc.
  function automatic void check_owner(dma_desc desc, bit is_read, longint unsigned address, int id);
    string channel;
    channel = is_read ? "AR" : "AW";
    if (desc == null)
      return;
    case (desc.state)
      PUSHED, UNKNOWN: begin
        if (drain_owed() != 0)
          fail($sformatf("%s 0x%012h for %s before the drain after the core reset finished (%0d owed)", channel,
                         address, desc.describe(), drain_owed()));
      end
      ABANDONED: begin
        if (!find_offer(is_read ? ar_offered : aw_offered, address, id))
          fail($sformatf("%s 0x%012h for %s, abandoned by the core reset, was not on offer by core edge %0d after the reset",
                         channel, address, desc.describe(), RESET_OFFER_EDGES));
      end
      default: fail($sformatf("%s 0x%012h for %s, which is %s", channel, address, desc.describe(), desc.state.name()));
    endcase
    if (!desc.valid)
      fail($sformatf("%s 0x%012h for invalid %s", channel, address, desc.describe()));
    if (is_read && desc.fence && desc.ar_count == 0) begin
      foreach (descs[i]) begin
        if (descs[i].index >= desc.index || descs[i].epoch != desc.epoch || !descs[i].valid)
          continue;
        if (!(descs[i].state inside {PUSHED, UNKNOWN, DONE, POPPED}))
          continue;
        if (descs[i].b_count != descs[i].aw_count || descs[i].w_beats_owed != 0 ||
            (descs[i].written_bytes != descs[i].dst_size && descs[i].r_error_beats == 0))
          fail($sformatf("fenced %s read before earlier %s had all its write responses", desc.describe(),
                         descs[i].describe()));
      end
    end
  endfunction

  // A core reset alone has just asserted.
  function automatic void on_core_reset();
    core_epoch++;
    foreach (descs[i]) begin
      if (descs[i].state inside {PUSHED, UNKNOWN})
        descs[i].state = ABANDONED;
      else if (descs[i].state == DONE)
        descs[i].state = POPPED;
    end
    records.delete();
    ar_offered.delete();
    aw_offered.delete();
    w_offered = 0;
    w_taken_since_reset = 0;
    ar_snapshot_edges = RESET_OFFER_EDGES;
    aw_snapshot_edges = RESET_OFFER_EDGES;
  endfunction

  // Both resets together have asserted; the fabric models are reset with the block.
  function automatic void on_full_reset();
    core_epoch++;
    full_resets++;
    foreach (descs[i]) begin
      if (descs[i].state inside {PUSHED, UNKNOWN, ABANDONED})
        descs[i].state = DROPPED;
      else if (descs[i].state == DONE)
        descs[i].state = POPPED;
      descs[i].ar_beats_owed = 0;
      descs[i].w_beats_owed = 0;
      descs[i].b_owed = 0;
    end
    records.delete();
    next_seq = 0;
    ar_snapshot_edges = 0;
    aw_snapshot_edges = 0;
    ar_offered.delete();
    aw_offered.delete();
    w_offered = 0;
  endfunction

endpackage
