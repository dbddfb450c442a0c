// One reorder-buffer bank: line state, data RAM ports and retire reads.
module rob_bank (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // Contribution at the bank (cycle 4)
  input  wire         arr_valid,
  input  wire [7:0]   arr_row,
  input  wire [79:0]  arr_row_hot,    // {4 copies of row[3:0], row[7:4]}, each one-hot
  input  wire [3:0]   arr_full,       // per RAM: quarter covered, written now
  input  wire         arr_error,
  input  wire [511:0] arr_data,       // RAM order
  input  wire [3:0]   arr_age,
  output wire         first,          // last cycle's arrival was its line's first contribution

  // Write-buffer drains
  input  wire         drain_read,
  input  wire [1:0]   read_ram,
  input  wire [7:0]   read_row,
  input  wire         drain_write,
  input  wire [1:0]   write_ram,
  input  wire [7:0]   write_row,
  input  wire         write_merge,
  input  wire [7:0]   write_hmask,
  input  wire [127:0] write_data,

  input  wire         alloc_valid,
  input  wire [7:0]   alloc_row,
  input  wire [31:0]  alloc_mask,
  input  wire [5:0]   alloc_count,
  output wire         alloc_ready,

  input  wire [7:0]   query_row,      // checks only
  input  wire [7:0]   query_next,
  input  wire         query_load,
  output reg          query_ready,

  input  wire         ret_valid,
  input  wire [7:0]   ret_row,
  output wire         ret_ready,
  output reg          ret_data_valid,
  output wire [511:0] ret_data,       // in destination order
  output wire [31:0]  ret_mask,
  output wire         ret_fail,
  output wire [3:0]   part_claim      // per RAM: a retire part takes it in the next cycle
);

  genvar line;
  genvar ram;
  genvar half;

  // LINE STATE
  // Each row holds {started, failed, count} and a ready bit. An open line
  // that has not started holds its contribution count less one, and a
  // started line the contributions still to come. {0, 1} in started and
  // failed marks a closed line. The ready bit is written with the word, so
  // that a query reads one bit a row. Rows load through their own clock
  // gate, so no row needs a hold mux. Reset closes every row, from a local
  // register that eases its fanout. Even and odd rows have a write bus
  // each, so that an arrival, a close and an allocation seldom wait for
  // each other.
  localparam [6:0] CLOSED = 7'b0100000;

  wire [1:0]    bus_we;
  wire [13:0]   bus_row;        // row bits 7:1, per bus
  wire [13:0]   bus_wdata;
  wire [1:0]    bus_ready;
  wire [1791:0] state_flat;
  wire [255:0]  ready;
  reg           state_rst;

  always @(posedge clk) begin
    state_rst <= rst;
  end

  generate
    for (line = 0; line < 256; line = line + 1) begin : g_line
      localparam [7:0] ROW_INDEX = line;
      localparam       BUS       = line % 2;

      wire      word_clk;
      reg [6:0] word;
      reg       ready_bit;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (state_rst | (bus_we[BUS] & (bus_row[7*BUS +: 7] == ROW_INDEX[7:1]))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        word      <= state_rst ? CLOSED : bus_wdata[7*BUS +: 7];
        ready_bit <= ~state_rst & bus_ready[BUS];
      end

      assign state_flat[7*line +: 7] = word;
      assign ready[line]             = ready_bit;
    end
  endgenerate

  reg        upd_valid;      // arrival write-back in this cycle
  reg  [7:0] upd_row;
  reg  [6:0] upd_read;       // the word that the arrival found
  reg        upd_error;
  reg  [3:0] upd_age;
  wire [6:0] upd_word;
  reg  [7:0] ret_line;
  reg        close_pending;
  wire       close_we;
  wire       close_void;

  // PENDING ALLOCATIONS
  // The mask is written when the allocation is taken. Its state waits in
  // one of two slots for a free cycle of its bus. An arrival for a waiting
  // row takes the allocated state from the slot instead.
  reg        pend_valid0;
  reg        pend_valid1;
  reg  [7:0] pend_row0;
  reg  [7:0] pend_row1;
  reg  [4:0] pend_count0;
  reg  [4:0] pend_count1;
  reg        pend_room;
  wire       pend_hit0;
  wire       pend_hit1;
  wire       alloc_take;
  wire [1:0] bus_busy;
  wire       apply0;
  wire       apply1;
  wire       keep0;
  wire       keep1;
  wire       push0;
  wire       push1;
  wire       ret_grant;
  wire [4:0] part_read;      // parts of the retire read served in this cycle
  reg  [4:0] part_done;      // parts served in earlier cycles

  // A retire read whose mask part lost the mask RAM to an allocation has it in
  // the next cycle, since allocations run well ahead of the reads.
  wire mask_wait = ret_valid & ~part_done[4] & ~part_read[4];

  assign alloc_ready = pend_room;
  assign alloc_take  = alloc_valid & alloc_ready;
  assign pend_hit0   = arr_valid & pend_valid0 & (pend_row0 == arr_row);
  assign pend_hit1   = arr_valid & pend_valid1 & (pend_row1 == arr_row);
  assign apply0      = pend_valid0 & ~bus_busy[pend_row0[0]];
  assign apply1      = pend_valid1 & ~bus_busy[pend_row1[0]] & ~(apply0 & (pend_row0[0] == pend_row1[0]));
  assign keep0       = pend_valid0 & ~pend_hit0 & ~apply0;
  assign keep1       = pend_valid1 & ~pend_hit1 & ~apply1;
  assign push0       = alloc_take & ~pend_valid0;
  assign push1       = alloc_take & pend_valid0;

  always @(posedge clk) begin
    if (rst) begin
      pend_valid0 <= 1'b0;
      pend_valid1 <= 1'b0;
      pend_room   <= 1'b0;
    end else begin
      pend_valid0 <= keep0 | push0;
      pend_valid1 <= keep1 | push1;
      pend_room   <= (({1'b0, pend_valid0 & ~apply0} + {1'b0, pend_valid1 & ~apply1} + {1'b0, alloc_take}) <= 2'd1)
                     & ~mask_wait;
    end
  end

  wire pend_clk0;
  wire pend_clk1;

  clock_gate u_pend_gate0 (
    .clk         (clk),
    .enable      (push0),
    .test_enable (scan_en),
    .gated_clk   (pend_clk0)
  );

  clock_gate u_pend_gate1 (
    .clk         (clk),
    .enable      (push1),
    .test_enable (scan_en),
    .gated_clk   (pend_clk1)
  );

  always @(posedge pend_clk0) begin
    pend_row0   <= alloc_row;
    pend_count0 <= alloc_count[4:0] - 5'd1;
  end

  always @(posedge pend_clk1) begin
    pend_row1   <= alloc_row;
    pend_count1 <= alloc_count[4:0] - 5'd1;
  end

  // ARRIVAL UPDATE
  // The word is read in the arrival cycle and written back, counted down,
  // in the next. A waiting allocation of the row comes first, then the
  // write-back of the arrival before, then the table. In the table read the
  // low half of the row selects within each group of 16 rows, from the copy
  // that serves the group's quarter of the table, and the high half, with
  // far fewer loads, selects the group last.
  wire         upd_clk;
  wire [6:0]   arr_word;
  reg  [111:0] group_word;
  reg  [6:0]   table_word;
  integer      row_group;
  integer      row_member;
  integer      word_group;

  always @(*) begin
    group_word = 112'd0;
    for (row_group = 0; row_group < 16; row_group = row_group + 1)
      for (row_member = 0; row_member < 16; row_member = row_member + 1)
        group_word[7*row_group +: 7] = group_word[7*row_group +: 7]
                                     | ({7{arr_row_hot[16 + 16*(row_group/4) + row_member]}}
                                        & state_flat[7*(16*row_group + row_member) +: 7]);
  end

  always @(*) begin
    table_word = 7'd0;
    for (word_group = 0; word_group < 16; word_group = word_group + 1)
      table_word = table_word | ({7{arr_row_hot[word_group]}} & group_word[7*word_group +: 7]);
  end

  assign arr_word = (pend_valid0 & (pend_row0 == arr_row)) ? {2'b00, pend_count0}
                  : ((pend_valid1 & (pend_row1 == arr_row)) ? {2'b00, pend_count1}
                  : ((upd_valid & (upd_row == arr_row)) ? upd_word : table_word));

  always @(posedge clk) begin
    if (rst)
      upd_valid <= 1'b0;
    else
      upd_valid <= arr_valid;
  end

  clock_gate u_upd_gate (
    .clk         (clk),
    .enable      (arr_valid),
    .test_enable (scan_en),
    .gated_clk   (upd_clk)
  );

  always @(posedge upd_clk) begin
    upd_row   <= arr_row;
    upd_read  <= arr_word;
    upd_error <= arr_error;
    upd_age   <= arr_age + 4'd1;
  end

  assign upd_word = {1'b1, upd_read[5] | upd_error, upd_read[6] ? upd_read[4:0] - 5'd1 : upd_read[4:0]};
  assign first    = ~upd_read[6];

  // STATE BUSES
  // The write-back of an arrival comes first, then the close of a line read
  // for retirement, then the waiting allocations.
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_bus
      wire upd_here;
      wire close_here;
      wire apply0_here;

      assign upd_here       = upd_valid & (upd_row[0] == half[0]);
      assign close_here     = close_we & (ret_line[0] == half[0]);
      assign apply0_here    = apply0 & (pend_row0[0] == half[0]);
      assign bus_busy[half] = upd_here | close_here;
      assign bus_we[half]   = upd_here | close_here | apply0_here | (apply1 & (pend_row1[0] == half[0]));

      assign bus_row[7*half +: 7]   = upd_here ? upd_row[7:1]
                                    : (close_here ? ret_line[7:1] : (apply0_here ? pend_row0[7:1] : pend_row1[7:1]));
      assign bus_wdata[7*half +: 7] = upd_here ? upd_word
                                    : (close_here ? CLOSED : {2'b00, apply0_here ? pend_count0 : pend_count1});
      assign bus_ready[half]        = upd_here & (upd_word[4:0] == 5'd0);
    end
  endgenerate

  // DATA RAMS
  // A full-quarter arrival comes first, then a drain write, then a drain
  // read, and the retire read's quarter in a cycle with none of these. A
  // drain that merges writes the halfwords of its mask over the word its
  // read returned in the cycle before.
  wire [511:0]  ram_rdata;

  generate
    for (ram = 0; ram < 4; ram = ram + 1) begin : g_ram
      localparam [1:0] RAM_INDEX = ram;

      wire         write_here;
      wire         read_here;
      wire [127:0] merged;

      assign write_here = drain_write & (write_ram == RAM_INDEX);
      assign read_here  = drain_read & (read_ram == RAM_INDEX);
      assign part_read[ram] = ret_valid & ~part_done[ram] & ~arr_full[ram] & ~write_here & ~read_here;

      for (half = 0; half < 8; half = half + 1) begin : g_merge
        assign merged[16*half +: 16] = (write_merge & ~write_hmask[half]) ? ram_rdata[128*ram + 16*half +: 16]
                                                                           : write_data[16*half +: 16];
      end

      rob_data_ram u_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (arr_full[ram] | write_here | read_here | part_read[ram]),
        .write   (arr_full[ram] | write_here),
        .addr    (arr_full[ram] ? arr_row : (write_here ? write_row : (read_here ? read_row : ret_row))),
        .wdata   (arr_full[ram] ? arr_data[128*ram +: 128] : merged),
        .rdata   (ram_rdata[128*ram +: 128])
      );

      always @(negedge clk) begin
        if (!rst)
          assert ({2'b00, arr_full[ram]} + {2'b00, write_here} + {2'b00, read_here} + {2'b00, part_read[ram]} <= 3'd1);
      end
    end
  endgenerate

  // RETIRE
  // A retire read is served part by part. Each data RAM reads its quarter of
  // the line, and the mask RAM the line's mask, in a cycle that leaves that
  // RAM free, so merges and allocations never hold the whole read back. The
  // request keeps its row until the grant, which comes with the last part.
  // The line is closed on the state bus once no write-back holds it, and a
  // new grant waits for that. While the close is held off the row may
  // already be allocated again. Its allocation then waits behind the close,
  // and a query of the row is answered from the allocation. A write-back of
  // the row's next line makes the close void.
  reg         ret_stage;
  reg  [4:0]  part_stage;
  wire        ret_clk;
  wire [31:0] mask_rdata;

  assign part_read[4] = ret_valid & ~part_done[4] & ~alloc_take;

  assign ret_grant = ret_valid & (&(part_done | part_read)) & ~(close_pending & ~close_we);
  assign ret_ready = ret_grant;
  assign close_we  = close_pending & ~(upd_valid & (upd_row[0] == ret_line[0]));
  assign close_void = upd_valid & (upd_row == ret_line);

  // A data part that has waited four cycles claims its RAM for the next one,
  // as an arrival does, so the write buffer neither takes a drain into that
  // RAM nor chooses a read-modify-write for it. Arrivals still come first.
  // Every part counts its wait from the request's first cycle.
  reg  [1:0] ret_age;
  wire       ret_old;

  assign ret_old    = &ret_age;
  assign part_claim = {4{ret_old & ret_valid}} & ~part_done[3:0] & ~part_read[3:0];

  always @(posedge clk) begin
    if (rst | ret_grant | ~ret_valid)
      ret_age <= 2'd0;
    else if (~ret_old)
      ret_age <= ret_age + 2'd1;
  end

  always @(posedge clk) begin
    if (rst) begin
      ret_stage      <= 1'b0;
      ret_data_valid <= 1'b0;
      close_pending  <= 1'b0;
      part_done      <= 5'd0;
      part_stage     <= 5'd0;
    end else begin
      ret_stage      <= ret_grant;
      ret_data_valid <= ret_stage;
      close_pending  <= ret_grant | (close_pending & ~close_we & ~close_void);
      part_done      <= ret_grant ? 5'd0 : (part_done | part_read);
      part_stage     <= part_read;
    end
  end

  clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (ret_grant),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  // The row is also kept as two one-hot halves, for the failed bit's read
  reg [15:0] ret_high;
  reg [15:0] ret_low;

  always @(posedge ret_clk) begin
    ret_line <= ret_row;
    ret_high <= 16'd1 << ret_row[7:4];
    ret_low  <= 16'd1 << ret_row[3:0];
  end

  rob_mask_ram u_mask_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (alloc_take | part_read[4]),
    .write   (alloc_take),
    .addr    (alloc_take ? alloc_row : ret_row),
    .wdata   (alloc_mask),
    .rdata   (mask_rdata)
  );

  // The failed bit is read in the cycle after the grant, from the registered
  // row, before the close can land. Data and mask are held inverted, which
  // leaves their flops without inverters.
  reg         fail_read;
  integer     fail_group;
  integer     fail_member;

  always @(*) begin
    fail_read = 1'b0;
    for (fail_group = 0; fail_group < 16; fail_group = fail_group + 1)
      for (fail_member = 0; fail_member < 16; fail_member = fail_member + 1)
        fail_read = fail_read | (ret_high[fail_group] & ret_low[fail_member]
                                 & state_flat[7*(16*fail_group + fail_member) + 5]);
  end

  // One gate for each data RAM's quarter of the line. A single gate behind
  // the 545 flops of the line took the latest clock pin of the layout of
  // 23a8a4c to 384.3 ps at SS, against 380.
  reg fail_r;

  generate
    for (ram = 0; ram < 4; ram = ram + 1) begin : g_out
      wire        out_clk;
      reg [127:0] data_n;

      clock_gate u_out_gate (
        .clk         (clk),
        .enable      (part_stage[ram]),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
      );

      always @(posedge out_clk) begin
        data_n <= ~ram_rdata[128*ram +: 128];
      end

      assign ret_data[128*ram +: 128] = ~data_n;
    end
  endgenerate

  // The mask and fail bits take a gate of their own, so that they are placed
  // by the mask RAM rather than with a quarter's data RAM.
  wire        mask_out_clk;
  reg  [31:0] mask_n;

  clock_gate u_mask_out_gate (
    .clk         (clk),
    .enable      (part_stage[4]),
    .test_enable (scan_en),
    .gated_clk   (mask_out_clk)
  );

  always @(posedge mask_out_clk) begin
    mask_n <= ~mask_rdata;
  end

  // The failed bit follows the grant, not the mask read.
  wire fail_clk;

  clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (ret_stage),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always @(posedge fail_clk) begin
    fail_r <= fail_read;
  end

  assign ret_mask = ~mask_n;

  assign ret_fail = fail_r;

  // READY QUERY
  // The query row is copied into a local register that loads together with
  // the completion tracker's, so the 256-way read starts inside the bank.
  // The copy is decoded into two one-hot halves first.
  wire        query_clk;
  reg  [7:0]  query_local;
  wire [15:0] query_high;
  wire [15:0] query_low;
  wire        query_pending;
  reg         query_hit;
  integer     query_group;
  integer     query_member;

  clock_gate u_query_gate (
    .clk         (clk),
    .enable      (query_load | rst),
    .test_enable (scan_en),
    .gated_clk   (query_clk)
  );

  always @(posedge query_clk) begin
    query_local <= query_next;
  end

  assign query_high    = 16'd1 << query_local[7:4];
  assign query_low     = 16'd1 << query_local[3:0];
  assign query_pending = (pend_valid0 & (pend_row0 == query_local)) | (pend_valid1 & (pend_row1 == query_local));

  always @(*) begin
    query_hit = 1'b0;
    for (query_group = 0; query_group < 16; query_group = query_group + 1)
      for (query_member = 0; query_member < 16; query_member = query_member + 1)
        query_hit = query_hit | (query_high[query_group] & query_low[query_member]
                                 & ready[16*query_group + query_member]);
  end

  always @(posedge clk) begin
    if (rst)
      query_ready <= 1'b0;
    else
      query_ready <= query_hit & ~query_pending;
  end

  // CHECKS
  reg  [255:0] ready_check;
  reg  [7:0]   part_row;
  reg  [2:0]   age_check;
  reg          mask_wait_check;

  // From the fifth cycle of a request on, a data part loses its RAM only to
  // an arrival, and a mask part never waits two cycles in a row.
  always @(posedge clk) begin
    if (rst | ret_grant | ~ret_valid)
      age_check <= 3'd0;
    else if (age_check != 3'd4)
      age_check <= age_check + 3'd1;
    mask_wait_check <= ~rst & mask_wait;
  end

  always @(posedge clk) begin
    if (|part_read)
      part_row <= ret_row;
  end
  integer      check_row;

  always @(*) begin
    for (check_row = 0; check_row < 256; check_row = check_row + 1)
      ready_check[check_row] = state_flat[7*check_row + 6] & (state_flat[7*check_row +: 5] == 5'd0);
  end

  // The count is lowered in the cycle after the arrival, when the merge of
  // the contribution is complete.
  always @(negedge clk) begin
    if (!rst) begin
      assert (!(upd_valid & (upd_age > 4'd8)));
      assert (!(arr_valid & arr_word[6] & (arr_word[4:0] == 5'd0)));
      assert (!(arr_valid & ~arr_word[6] & arr_word[5]));
      assert (!(pend_hit0 & pend_hit1));
      assert (!(ret_grant & ~ready[ret_row]));
      assert (!(ret_grant & close_pending & ~close_we));
      assert (!((age_check == 3'd4) & (|(part_claim & ~arr_full))));
      assert (!(mask_wait & mask_wait_check));
      assert (!((|part_done) & ~ret_valid));
      assert (!((|part_done) & (part_row != ret_row)));
      assert (ready == ready_check);
      assert (!(alloc_take & (alloc_count == 6'd0)));
      assert (!(alloc_take & (alloc_count > 6'd32)));
      assert (!(alloc_take & pend_valid0 & pend_valid1));
      assert (!(ret_stage & (fail_read != state_flat[7*ret_line + 5])));
      assert (query_local == query_row);
    end
  end

endmodule
