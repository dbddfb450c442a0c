// Write buffer shared by the four ROB banks: partial quarters, their drains and the read credit.
module rob_wbuf #(
  parameter ENTRIES = 20,
  parameter PORTS   = 2     // drain ports, bank b on port b mod PORTS
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,

  // Partial quarters (cycle 4), part 0 and part 1 of one beat
  input  wire [1:0]           part_valid,
  input  wire [3:0]           part_bank,
  input  wire [15:0]          part_row,
  input  wire [3:0]           part_ram,
  input  wire [15:0]          part_hmask,
  input  wire [255:0]         part_data,
  input  wire [7:0]           part_age,
  input  wire [3:0]           bank_first,     // per bank: last cycle's arrival was its line's first

  // The same, one cycle ahead (cycle 3)
  input  wire [1:0]           next_part_valid,
  input  wire [3:0]           next_part_bank,
  input  wire [15:0]          next_part_row,
  input  wire [3:0]           next_part_ram,

  // Full quarters of the next cycle's arrival, per line {hi, lo}
  input  wire [1:0]           next_line_valid,
  input  wire [1:0]           next_bank_lo,   // the high line is in the next bank
  input  wire [7:0]           next_full,

  input  wire [31:0]          query_row,      // checks only
  input  wire [31:0]          query_next,
  input  wire                 query_load,
  output reg  [3:0]           query_busy,     // an entry of the row asked about last cycle was held

  // Read credit
  input  wire                 rbeat_valid,    // a beat in the port flops
  input  wire                 stage1_valid,   // a beat in stage 1 of the return path
  output wire                 r_credit_ok,

  // Drains
  output wire [3:0]           drain_read,     // per bank: read for a read-modify-write
  output wire [2*PORTS-1:0]   read_ram,
  output wire [8*PORTS-1:0]   read_row,
  output wire [3:0]           drain_write,    // per bank: write the drained quarter
  output wire [7:0]           write_ram,      // per bank, as are the write ports below
  output wire [31:0]          write_row,
  output wire [3:0]           write_merge,    // keep the RAM word outside the halfword mask
  output wire [31:0]          write_hmask,
  output wire [511:0]         write_data,

  input  wire [15:0]          ret_claim       // per {bank, RAM}: a retire part takes the RAM next cycle
);

  genvar entry;
  genvar half;
  genvar port;
  genvar bank;
  genvar part;
  genvar offset;
  genvar node;
  genvar change;

  // ENTRY STATE
  wire [ENTRIES-1:0]     valid;
  wire [ENTRIES-1:0]     young;          // entered last cycle, base not known yet
  wire [ENTRIES-1:0]     base;           // the RAM word holds nothing of the line
  wire [2*ENTRIES-1:0]   bank_flat;
  wire [4*ENTRIES-1:0]   target_flat;    // {bank, RAM} again, for the drain checks
  wire [8*ENTRIES-1:0]   row_flat;
  wire [2*ENTRIES-1:0]   ram_flat;
  wire [8*ENTRIES-1:0]   hmask_flat;
  wire [128*ENTRIES-1:0] data_flat;

  // ARRIVALS
  // A part merges into the entry of its address, else takes a free entry:
  // part 0 the lowest and part 1 the highest other one. The two parts of
  // one beat never share an address. Which part an entry takes its data
  // from is known before the misses are, which keeps the data selects off
  // the compare path.
  //
  // Every entry compares its address with the parts of the next cycle and
  // registers the result, so a hit is known early in the arrival cycle. An
  // entry that loads a part in this cycle takes the compare of that part
  // with the next ones instead.
  wire [ENTRIES-1:0] hit0;
  wire [ENTRIES-1:0] hit1;
  wire [ENTRIES-1:0] free;
  wire [ENTRIES-1:0] low_free;
  wire [ENTRIES-1:0] other_free;
  wire [ENTRIES-1:0] other_reversed;
  wire [ENTRIES-1:0] high_reversed;
  wire [ENTRIES-1:0] high_free;
  wire [ENTRIES-1:0] from_part1;
  wire [ENTRIES-1:0] new0;
  wire [ENTRIES-1:0] new1;
  wire               miss0;
  wire               miss1;
  wire [23:0]        part_address;   // {part 1, part 0}, each {bank, ram, row}
  wire [23:0]        next_address;
  wire [3:0]         next_meets;     // next part i has the address of part j, at bit 2i+j
  wire               match0_clk;
  wire               match1_clk;

  assign part_address = {part_bank[3:2], part_ram[3:2], part_row[15:8], part_bank[1:0], part_ram[1:0], part_row[7:0]};
  assign next_address = {next_part_bank[3:2], next_part_ram[3:2], next_part_row[15:8],
                         next_part_bank[1:0], next_part_ram[1:0], next_part_row[7:0]};
  assign next_meets   = {next_address[23:12] == part_address[23:12], next_address[23:12] == part_address[11:0],
                         next_address[11:0] == part_address[23:12], next_address[11:0] == part_address[11:0]};

  clock_gate u_match0_gate (
    .clk         (clk),
    .enable      (next_part_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (match0_clk)
  );

  clock_gate u_match1_gate (
    .clk         (clk),
    .enable      (next_part_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (match1_clk)
  );

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_hit
      wire [11:0] address;
      wire        loads;
      reg         match0;
      reg         match1;

      assign address = {bank_flat[2*entry +: 2], ram_flat[2*entry +: 2], row_flat[8*entry +: 8]};
      assign loads   = ~valid[entry] & ((part_valid[0] & low_free[entry]) | (part_valid[1] & high_free[entry]));

      always @(posedge match0_clk) begin
        if (loads)
          match0 <= high_free[entry] ? next_meets[1] : next_meets[0];
        else
          match0 <= address == next_address[11:0];
      end

      always @(posedge match1_clk) begin
        if (loads)
          match1 <= high_free[entry] ? next_meets[3] : next_meets[2];
        else
          match1 <= address == next_address[23:12];
      end

      assign hit0[entry] = part_valid[0] & valid[entry] & match0;
      assign hit1[entry] = part_valid[1] & valid[entry] & match1;

      assign other_reversed[ENTRIES-1-entry] = other_free[entry];
      assign high_free[entry]                = high_reversed[ENTRIES-1-entry];

      // Match check, on the falling edge as in CHECKS
      always @(negedge clk) begin
        if (!rst) begin
          assert (hit0[entry] == (part_valid[0] & valid[entry] & (address == part_address[11:0])));
          assert (hit1[entry] == (part_valid[1] & valid[entry] & (address == part_address[23:12])));
        end
      end
    end
  endgenerate

  assign free          = ~valid;
  assign low_free      = free & (~free + 1'b1);
  assign other_free    = free & ~low_free;
  assign high_reversed = other_reversed & (~other_reversed + 1'b1);
  assign from_part1    = (valid & hit1) | (~valid & high_free);
  assign miss0         = part_valid[0] & ~(|hit0);
  assign miss1         = part_valid[1] & ~(|hit1);
  assign new0          = {ENTRIES{miss0}} & low_free;
  assign new1          = {ENTRIES{miss1}} & high_free;

  // DRAINS
  // Each port chooses an entry of its banks in one cycle and takes it into
  // the write register of the entry's bank in the next, provided neither a
  // full-quarter arrival nor a retire part that has waited too long claims
  // the RAM in the cycle of the write. A read-modify-write also reads its RAM
  // in the cycle of the take, so it is chosen only if neither those claims
  // nor the write of the entry chosen before hold that RAM then. An entry
  // that is not taken stays for a later choice.
  //
  // The entry checks take their own copies of the choice and its target,
  // one for each half of the entries, which keeps the fanout of every copy
  // low. An entry can only meet the target of its own port's choice, since
  // the ports serve different banks, so it is compared with that one alone.
  localparam FIELDS = 17;     // {drain read per bank, read-modify-write, bank, RAM, row}
  localparam LEAVES = (ENTRIES < 16) ? 16 : ((ENTRIES < 32) ? 32 : 64);

  wire [ENTRIES-1:0] complete;
  wire [ENTRIES-1:0] eligible;
  wire [ENTRIES-1:0] blind;
  wire [ENTRIES-1:0] read_ok;
  wire [1:0]         next_bank_hi;

  assign next_bank_hi = next_bank_lo + 2'd1;

  wire [PORTS*ENTRIES-1:0] choice_sel;
  wire [2*PORTS-1:0]       choice_bank;
  wire [2*PORTS-1:0]       choice_ram;
  wire [8*PORTS-1:0]       choice_row;
  wire [PORTS-1:0]         choice_merge;
  wire [2*PORTS-1:0]       check_valid;     // per port, a copy for each half of the entries
  wire [8*PORTS-1:0]       check_target;
  wire [8*PORTS-1:0]       gather_hmask;
  wire [128*PORTS-1:0]     gather_data;
  wire [ENTRIES-1:0]       chosen_now;
  wire [FIELDS*ENTRIES-1:0] fields_flat;
  wire [4*PORTS-1:0]       read_next;       // per port, a drain read of each bank next cycle
  wire [PORTS-1:0]         take;
  reg  [ENTRIES-1:0]       taken;
  integer                  port_index;

  always @(*) begin
    taken = {ENTRIES{1'b0}};
    for (port_index = 0; port_index < PORTS; port_index = port_index + 1)
      taken = taken | ({ENTRIES{take[port_index]}} & choice_sel[ENTRIES*port_index +: ENTRIES]);
  end

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_eligible
      localparam COPY = (2 * entry) / ENTRIES;

      wire [3:0]       target;
      wire [1:0]       own_port;
      wire             chosen_target;
      wire [PORTS-1:0] chosen_here;

      assign target          = target_flat[4*entry +: 4];
      assign own_port        = target[3:2] % PORTS;
      assign chosen_target   = check_valid[2*own_port + COPY] & (target == check_target[8*own_port + 4*COPY +: 4]);
      assign complete[entry] = &hmask_flat[8*entry +: 8];
      assign blind[entry]    = complete[entry] | base[entry];
      assign eligible[entry] = valid[entry] & ~chosen_now[entry] & (complete[entry] | ~young[entry]);
      assign read_ok[entry]  = ~(next_line_valid[0] & (next_bank_lo == target[3:2]) & next_full[{1'b0, target[1:0]}])
                             & ~(next_line_valid[1] & (next_bank_hi == target[3:2]) & next_full[{1'b1, target[1:0]}])
                             & ~chosen_target & ~ret_claim[target];

      for (port = 0; port < PORTS; port = port + 1) begin : g_chosen
        assign chosen_here[port] = check_valid[2*port + COPY] & choice_sel[ENTRIES*port + entry];
      end

      assign chosen_now[entry] = |chosen_here;

      assign fields_flat[FIELDS*entry +: FIELDS] = {{4{~blind[entry]}} & (4'd1 << bank_flat[2*entry +: 2]), ~blind[entry],
                                                    bank_flat[2*entry +: 2], ram_flat[2*entry +: 2], row_flat[8*entry +: 8]};
    end
  endgenerate

  // DRAIN PORTS
  // Bank b drains through port b mod PORTS, which chooses the lowest entry
  // that is ready. The fields of that entry come from a tree in which each
  // node takes its lower half when that has a ready entry, so the late ready
  // bits pass one choice a level. The last leaf is always empty, which makes
  // the fields zero when no entry is ready.
  generate
    for (port = 0; port < PORTS; port = port + 1) begin : g_port
      wire [ENTRIES-1:0]              mine;
      wire [ENTRIES-1:0]              ready;
      wire [ENTRIES-1:0]              pick;
      wire [2*LEAVES-1:1]             node_any;
      wire [2*FIELDS*LEAVES-1:FIELDS] node_fields;
      wire                            choice_clk;
      wire [1:0]                      pick_bank;
      wire [1:0]                      pick_ram;
      wire [7:0]                      pick_row;
      wire                            pick_merge;
      reg  [7:0]                      hmask;
      reg  [127:0]                    data;
      reg                             choice_q;
      reg  [ENTRIES-1:0]              choice_sel_q;
      reg  [1:0]                      choice_bank_q;
      reg  [1:0]                      choice_ram_q;
      reg  [7:0]                      choice_row_q;
      reg                             choice_merge_q;
      reg  [1:0]                      check_valid_q;
      reg  [7:0]                      check_target_q;
      reg  [ENTRIES-1:0]              gather_low_q;    // choice_sel_q again, for the low half of the data and the mask
      reg  [ENTRIES-1:0]              gather_high_q;   // and for the high half of the data
      integer                         index;

      for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_mine
        assign mine[entry] = (target_flat[4*entry + 2 +: 2] % PORTS) == port;
      end

      assign ready  = eligible & (blind | read_ok) & mine;
      assign pick   = ready & (~ready + 1'b1);

      for (node = 1; node < LEAVES; node = node + 1) begin : g_node
        assign node_any[node]                    = node_any[2*node] | node_any[2*node + 1];
        assign node_fields[FIELDS*node +: FIELDS] = node_any[2*node] ? node_fields[FIELDS*2*node +: FIELDS]
                                                                     : node_fields[FIELDS*(2*node + 1) +: FIELDS];
      end

      for (entry = 0; entry < LEAVES; entry = entry + 1) begin : g_leaf
        if (entry < ENTRIES) begin : g_full
          assign node_any[LEAVES + entry]                    = ready[entry];
          assign node_fields[FIELDS*(LEAVES + entry) +: FIELDS] = fields_flat[FIELDS*entry +: FIELDS];
        end else begin : g_empty
          assign node_any[LEAVES + entry]                    = 1'b0;
          assign node_fields[FIELDS*(LEAVES + entry) +: FIELDS] = {FIELDS{1'b0}};
        end
      end

      assign {read_next[4*port +: 4], pick_merge, pick_bank, pick_ram, pick_row} = node_fields[FIELDS +: FIELDS];

      always @(*) begin
        hmask = 8'd0;
        data  = 128'd0;
        for (index = 0; index < ENTRIES; index = index + 1) begin
          hmask = hmask | ({8{gather_low_q[index]}} & hmask_flat[8*index +: 8]);
          data  = data | {{64{gather_high_q[index]}} & data_flat[128*index + 64 +: 64],
                          {64{gather_low_q[index]}} & data_flat[128*index +: 64]};
        end
      end

      // Choice register
      always @(posedge clk) begin
        if (rst) begin
          choice_q      <= 1'b0;
          check_valid_q <= 2'b00;
        end else begin
          choice_q      <= node_any[1];
          check_valid_q <= {2{node_any[1]}};
        end
      end

      clock_gate u_choice_gate (
        .clk         (clk),
        .enable      (node_any[1]),
        .test_enable (scan_en),
        .gated_clk   (choice_clk)
      );

      always @(posedge choice_clk) begin
        choice_sel_q   <= pick;
        choice_bank_q  <= pick_bank;
        choice_ram_q   <= pick_ram;
        choice_row_q   <= pick_row;
        choice_merge_q <= pick_merge;
        check_target_q <= {2{pick_bank, pick_ram}};
        gather_low_q   <= pick;
        gather_high_q  <= pick;
      end

      assign take[port] = choice_q
                        & ~(next_line_valid[0] & (next_bank_lo == choice_bank_q) & next_full[{1'b0, choice_ram_q}])
                        & ~(next_line_valid[1] & (next_bank_hi == choice_bank_q) & next_full[{1'b1, choice_ram_q}])
                        & ~ret_claim[{choice_bank_q, choice_ram_q}];

      assign choice_sel[ENTRIES*port +: ENTRIES]  = choice_sel_q;
      assign choice_bank[2*port +: 2]             = choice_bank_q;
      assign choice_ram[2*port +: 2]              = choice_ram_q;
      assign choice_row[8*port +: 8]              = choice_row_q;
      assign choice_merge[port]                   = choice_merge_q;
      assign check_valid[2*port +: 2]             = check_valid_q;
      assign check_target[8*port +: 8]            = check_target_q;
      assign gather_hmask[8*port +: 8]            = hmask;
      assign gather_data[128*port +: 128]         = data;
    end

    // BANK WRITE REGISTERS
    // Each bank has a write register of its own, placed near its RAMs,
    // because the two banks of a port lie on opposite sides of the RAM rows.
    // The drain read and the write of a bank are decoded a cycle ahead, and
    // the data is held inverted.
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank_port
      localparam [1:0] BANK_INDEX = bank;
      localparam       PORT       = bank % PORTS;

      wire               load;
      wire               write_clk;
      reg                read_q;
      reg                write_q;
      reg  [1:0]         ram_q;
      reg  [7:0]         row_q;
      reg                merge_q;
      reg  [7:0]         hmask_q;
      reg  [127:0]       data_n;

      assign load = take[PORT] & (choice_bank[2*PORT +: 2] == BANK_INDEX);

      always @(posedge clk) begin
        if (rst) begin
          read_q  <= 1'b0;
          write_q <= 1'b0;
        end else begin
          read_q  <= read_next[4*PORT + bank];
          write_q <= load;
        end
      end

      clock_gate u_write_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always @(posedge write_clk) begin
        ram_q   <= choice_ram[2*PORT +: 2];
        row_q   <= choice_row[8*PORT +: 8];
        merge_q <= choice_merge[PORT];
        hmask_q <= gather_hmask[8*PORT +: 8];
        data_n  <= ~gather_data[128*PORT +: 128];
      end

      assign drain_read[bank]            = read_q;
      assign drain_write[bank]           = write_q;
      assign write_ram[2*bank +: 2]      = ram_q;
      assign write_row[8*bank +: 8]      = row_q;
      assign write_merge[bank]           = merge_q;
      assign write_hmask[8*bank +: 8]    = hmask_q;
      assign write_data[128*bank +: 128] = ~data_n;
    end
  endgenerate

  assign read_ram = choice_ram;
  assign read_row = choice_row;

  // ENTRIES
  // A free entry loads the part that would take it whether or not that
  // part misses, and stays free if it hits elsewhere. This keeps the misses,
  // which need every compare, out of all but the valid bits.
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire       write0;
      wire       write1;
      wire       rearm;
      wire [7:0] part_hmask_in;
      wire       meta_clk;
      wire       tag_clk;
      reg        valid_bit;
      reg        young_bit;
      reg        base_bit;
      reg  [7:0] halves;
      reg  [1:0] bank_index;
      reg  [7:0] row;
      reg  [1:0] ram_index;
      reg  [3:0] target;

      assign write0        = valid[entry] ? hit0[entry] : (part_valid[0] & low_free[entry]);
      assign write1        = valid[entry] ? hit1[entry] : (part_valid[1] & high_free[entry]);
      assign rearm         = (hit0[entry] | hit1[entry]) & taken[entry];
      assign part_hmask_in = from_part1[entry] ? part_hmask[15:8] : part_hmask[7:0];

      always @(posedge clk) begin
        if (rst)
          valid_bit <= 1'b0;
        else
          valid_bit <= new0[entry] | new1[entry] | hit0[entry] | hit1[entry] | (valid_bit & ~taken[entry]);
      end

      always @(posedge clk) begin
        young_bit <= new0[entry] | new1[entry];
      end

      // A merge into an entry that is taken this cycle keeps only the new
      // halfwords, and the RAM word then holds the rest. A new entry learns
      // in its second cycle whether its line had been started.
      clock_gate u_meta_gate (
        .clk         (clk),
        .enable      (write0 | write1 | young_bit),
        .test_enable (scan_en),
        .gated_clk   (meta_clk)
      );

      always @(posedge meta_clk) begin
        if (~valid_bit | rearm)
          base_bit <= 1'b0;
        else if (young_bit)
          base_bit <= bank_first[bank_index];
        halves <= (part_hmask_in & {8{write0 | write1}}) | (halves & {8{valid_bit & ~rearm}});
      end

      clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (~valid[entry] & (write0 | write1)),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always @(posedge tag_clk) begin
        bank_index <= high_free[entry] ? part_bank[3:2] : part_bank[1:0];
        row        <= high_free[entry] ? part_row[15:8] : part_row[7:0];
        ram_index  <= high_free[entry] ? part_ram[3:2] : part_ram[1:0];
        target     <= high_free[entry] ? {part_bank[3:2], part_ram[3:2]} : {part_bank[1:0], part_ram[1:0]};
      end

      assign valid[entry]                = valid_bit;
      assign young[entry]                = young_bit;
      assign base[entry]                 = base_bit;
      assign bank_flat[2*entry +: 2]     = bank_index;
      assign row_flat[8*entry +: 8]      = row;
      assign ram_flat[2*entry +: 2]      = ram_index;
      assign target_flat[4*entry +: 4]   = target;
      assign hmask_flat[8*entry +: 8]    = halves;

      // The data is held inverted, which leaves its flops without inverters
      for (half = 0; half < 8; half = half + 1) begin : g_half
        wire       half_clk;
        reg [15:0] word_n;

        clock_gate u_half_gate (
          .clk         (clk),
          .enable      ((write0 & part_hmask[half]) | (write1 & part_hmask[8 + half])),
          .test_enable (scan_en),
          .gated_clk   (half_clk)
        );

        always @(posedge half_clk) begin
          word_n <= ~(from_part1[entry] ? part_data[128 + 16*half +: 16] : part_data[16*half +: 16]);
        end

        assign data_flat[128*entry + 16*half +: 16] = ~word_n;
      end
    end
  endgenerate

  // FREE ENTRIES
  // The free entries are counted in a register, which keeps the credit off
  // a count of the valid bits. A taken entry is free again in the next
  // cycle unless a part of this cycle merges into it.
  reg  [5:0]       free_count;
  wire [PORTS-1:0] released;
  reg  [5:0]       released_count;
  integer          slot;

  generate
    for (port = 0; port < PORTS; port = port + 1) begin : g_released
      wire [11:0] address;

      assign address        = {choice_bank[2*port +: 2], choice_ram[2*port +: 2], choice_row[8*port +: 8]};
      assign released[port] = take[port]
                            & ~(part_valid[0] & (address == part_address[11:0]))
                            & ~(part_valid[1] & (address == part_address[23:12]));
    end
  endgenerate

  always @(*) begin
    released_count = 6'd0;
    for (slot = 0; slot < PORTS; slot = slot + 1)
      released_count = released_count + {5'd0, released[slot]};
  end

  // The sums are formed for every change of the count, from two misses to
  // PORTS entries that leave, and the change itself, from the late terms,
  // chooses last. The room of the read credit below takes the same choice.
  localparam CHANGES = PORTS + 3;

  wire [6*CHANGES-1:0] free_sum;
  wire [2:0]           count_change;   // entries that leave, less the misses, plus 2

  generate
    for (change = 0; change < CHANGES; change = change + 1) begin : g_free_sum
      localparam [5:0] CHANGE = change;

      assign free_sum[6*change +: 6] = free_count + CHANGE - 6'd2;
    end
  endgenerate

  assign count_change = released_count[2:0] + 3'd2 - {2'd0, miss0} - {2'd0, miss1};

  always @(posedge clk) begin
    if (rst)
      free_count <= ENTRIES;
    else
      free_count <= free_sum[6*count_change +: 6];
  end

  // READ CREDIT
  // A credit lets a beat reach the buffer six cycles later. When it is
  // decided, six beats can still take entries whose parts are not known:
  // those that the credits of this cycle, of the cycle before and the new
  // one may admit at the pins, and those in the port flops and in stages 1
  // and 2. Each can take two entries.
  //
  // A part of the next cycle needs no entry if it meets a part of this
  // cycle, as the two halves of a split quarter do in consecutive beats.
  // Registered, the same test stands for this cycle's parts: an entry met
  // in the cycle before is still there.
  //
  // The beats in flight are kept subtracted from the free entries in a
  // register of their own, formed from the next-state terms like the free
  // count, so that no sum of registered terms comes before the compares.
  // The step's registered terms choose among the compares, and the late
  // terms, from the next cycle's parts and the entries that leave, choose
  // last.
  reg                  credit;
  reg  [1:0]           in_flight;      // the credit before and the beats in stages 1 and 2
  wire [1:0]           next_new;
  reg  [1:0]           part_new;
  reg  [6:0]           room;           // free_count - 2 * in_flight, signed
  wire [1:0]           in_flight_next;
  wire [6:0]           room_base;
  wire [7*CHANGES-1:0] room_sum;
  wire [10:0]          room_by_step;
  reg  [4:0]           room_by_late;
  wire [2:0]           step_early;
  wire [2:0]           step_late;
  integer              late;

  generate
    for (part = 0; part < 2; part = part + 1) begin : g_next
      assign next_new[part] = next_part_valid[part]
                            & ~(part_valid[0] & next_meets[2*part])
                            & ~(part_valid[1] & next_meets[2*part + 1]);
    end

    assign room_by_step[0] = ~room[6];

    for (offset = 1; offset < 11; offset = offset + 1) begin : g_room
      localparam [5:0] OFFSET = offset;

      assign room_by_step[offset] = ~room[6] & (room[5:0] >= OFFSET);
    end
  endgenerate

  // The step is step_early + step_late, from 0 to 10
  assign step_early = {1'b0, credit, 1'b0} + {1'b0, rbeat_valid, 1'b0} + {2'd0, part_new[0]} + {2'd0, part_new[1]};
  assign step_late  = 3'd2 + {2'd0, next_new[0]} + {2'd0, next_new[1]} - released_count[2:0];

  always @(*) begin
    for (late = 0; late < 5; late = late + 1)
      room_by_late[late] = room_by_step[{1'b0, step_early} + late[3:0]];
  end

  assign in_flight_next = {1'b0, credit} + {1'b0, rbeat_valid} + {1'b0, stage1_valid};
  assign room_base      = {1'b0, free_count} - {4'd0, in_flight_next, 1'b0};

  generate
    for (change = 0; change < CHANGES; change = change + 1) begin : g_room_sum
      localparam [6:0] CHANGE = change;

      assign room_sum[7*change +: 7] = room_base + CHANGE - 7'd2;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      part_new  <= 2'd0;
      credit    <= 1'b0;
      in_flight <= 2'd0;
      room      <= ENTRIES;
    end else begin
      part_new  <= next_new;
      credit    <= room_by_late[step_late];
      in_flight <= in_flight_next;
      room      <= room_sum[7*count_change +: 7];
    end
  end

  assign r_credit_ok = credit;

  // READY QUERY
  // The compares take a local copy of the query row, loaded together with
  // the completion tracker's, to keep its long wires off this path.
  wire        query_clk;
  reg  [31:0] query_local;

  clock_gate u_query_gate (
    .clk         (clk),
    .enable      (query_load | rst),
    .test_enable (scan_en),
    .gated_clk   (query_clk)
  );

  always @(posedge query_clk) begin
    query_local <= query_next;
  end

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_query
      localparam [1:0] BANK_INDEX = bank;

      wire [ENTRIES-1:0] match;

      for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_match
        assign match[entry] = valid[entry] & (bank_flat[2*entry +: 2] == BANK_INDEX)
                            & (row_flat[8*entry +: 8] == query_local[8*bank +: 8]);
      end

      always @(posedge clk) begin
        if (rst)
          query_busy[bank] <= 1'b0;
        else
          query_busy[bank] <= |match;
      end
    end
  endgenerate

  // CHECKS
  reg [5:0] free_check;
  integer   check_entry;

  // The credit as first written, from the separate registered terms
  wire [6:0] need_check;
  wire [8:0] credit_check;
  wire [3:0] step_check;

  generate
    for (offset = 0; offset < 9; offset = offset + 1) begin : g_credit_check
      localparam [6:0] OFFSET = offset;

      assign credit_check[offset] = {1'b0, free_count} + 7'd2 >= need_check + OFFSET;
    end
  endgenerate

  assign need_check = {4'd0, in_flight, 1'b0} + 7'd2 + {6'd0, part_new[0]} + {6'd0, part_new[1]};
  assign step_check = 4'd2 + {2'd0, credit, 1'b0} + {2'd0, rbeat_valid, 1'b0}
                    + {3'd0, next_new[0]} + {3'd0, next_new[1]} - {1'b0, released_count[2:0]};

  always @(*) begin
    free_check = 6'd0;
    for (check_entry = 0; check_entry < ENTRIES; check_entry = check_entry + 1)
      free_check = free_check + {5'd0, free[check_entry]};
  end

  // Checked on the falling edge, as are the match checks. No flop is known at
  // the first rising edge, rst included, but the reset pins are low before
  // it, so rst loads the asserted synchronizer output there and stays high
  // from the first falling edge until the unit has been reset.
  //
  // Every partial quarter finds its entry in its arrival cycle, so its
  // capture age then is its merge age.
  always @(negedge clk) begin
    if (!rst) begin
      assert (!(part_valid[0] & (part_age[3:0] > 4'd8)));
      assert (!(part_valid[1] & (part_age[7:4] > 4'd8)));
      assert (!(miss0 & ~part_new[0]));
      assert (!(miss1 & ~part_new[1]));
      assert (!(miss0 & ~(|low_free)));
      assert (!(miss1 & ~(|high_free)));
      assert (!(|(hit0 & hit1)));
      assert ((hit0 & (hit0 - 1'b1)) == {ENTRIES{1'b0}});
      assert ((hit1 & (hit1 - 1'b1)) == {ENTRIES{1'b0}});
      assert (!(|(new0 & new1)));
      assert (free_count == free_check);
      assert (room == {1'b0, free_count} - {4'd0, in_flight, 1'b0});
      assert (room_by_late[step_late] == credit_check[step_check]);
      assert (query_local == query_row);
    end
  end

endmodule
