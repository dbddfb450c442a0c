// Unit testbench of the reorder-buffer partition.
`timescale 1ns/1ps

module rob_tb #(
  parameter int WBUF_ENTRIES = 20
);

  localparam int NCTX      = 8;
  localparam int MAXL      = 2048;       // lines per context and scenario
  localparam int MAXB      = 4096;       // bursts per scenario
  localparam int GROUPS    = 256;

  // SCENARIO SETTINGS (plusargs)
  int scenario;      // 0 aligned, 1 shifted copy, 2 short rows, 3 mixed, 4 and 5 one split RAM, 6 single halfwords,
                     // 7 copy shifted by 4 halfwords in four-beat bursts
  int order;         // 0 in order, 1 beat interleave, 2 random, 3 even source lines first, 4 also by bank,
                     // 5 contexts in turn, a beat each
  int latency;
  int contexts;
  int row_count;
  int error_pct;
  int seed;
  int max_cycles;
  int hold;          // no beat returns before this cycle
  int full_rate;     // the credit must never hold back an offered beat

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.357 clk = ~clk;

  // DUT PORTS
  logic          rbeat_valid;
  logic [511:0]  rbeat_data;
  logic [7:0]    rbeat_id;
  logic [1:0]    rbeat_resp;
  logic          rbeat_last;
  logic          r_credit_ok;
  logic          tag_wr_valid;
  logic [7:0]    tag_wr_id;
  logic [63:0]   tag_wr_data;
  logic [1:0]    tag_rd_next;
  logic          id_release_valid;
  logic [7:0]    id_release_id;
  logic [1:0]    alloc_valid;
  logic [19:0]   alloc_line;
  logic [63:0]   alloc_mask;
  logic [11:0]   alloc_count;
  logic [1:0]    alloc_ready;
  logic [31:0]   rdy_query_row;
  logic [31:0]   rdy_query_next;
  logic          rdy_query_load;
  logic [3:0]    rdy_query_hit;
  logic [3:0]    ret_valid;
  logic [31:0]   ret_row;
  logic [15:0]   ret_ctx;
  logic [3:0]    ret_ready;
  logic [3:0]    ret_data_valid;
  logic [2047:0] ret_data;
  logic [127:0]  ret_mask;
  logic [3:0]    ret_fail;

  rob #(
    .NUM_STREAMS (NCTX),
    .WBUF_ENTRIES (WBUF_ENTRIES)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .rbeat_valid      (rbeat_valid),
    .rbeat_data       (rbeat_data),
    .rbeat_id         (rbeat_id),
    .rbeat_resp       (rbeat_resp),
    .rbeat_last       (rbeat_last),
    .r_credit_ok      (r_credit_ok),
    .tag_wr_valid     (tag_wr_valid),
    .tag_wr_id        (tag_wr_id),
    .tag_wr_data      (tag_wr_data),
    .tag_rd_next      (tag_rd_next),
    .id_release_valid (id_release_valid),
    .id_release_id    (id_release_id),
    .alloc_valid      (alloc_valid),
    .alloc_line       (alloc_line),
    .alloc_mask       (alloc_mask),
    .alloc_count      (alloc_count),
    .alloc_ready      (alloc_ready),
    .rdy_query_row    (rdy_query_row),
    .rdy_query_next   (rdy_query_next),
    .rdy_query_load   (rdy_query_load),
    .rdy_query_hit    (rdy_query_hit),
    .ret_valid        (ret_valid),
    .ret_row          (ret_row),
    .ret_ctx          (ret_ctx),
    .ret_ready        (ret_ready),
    .ret_data_valid   (ret_data_valid),
    .ret_data         (ret_data),
    .ret_mask         (ret_mask),
    .ret_fail         (ret_fail)
  );

  // SOURCE MEMORY
  function automatic logic [15:0] source_word(int address);
    logic [31:0] x;
    x = address * 32'h9e3779b1 + 32'h7f4a7c15;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b3c6d;
    return x[31:16] ^ x[15:0];
  endfunction

  // EXPECTED LINES
  int          ctx_lines    [NCTX];
  logic [31:0] line_mask    [NCTX][MAXL];
  int          line_count   [NCTX][MAXL];
  logic [15:0] line_data    [NCTX][MAXL][32];
  bit          line_failed  [NCTX][MAXL];
  bit          line_alloced [NCTX][MAXL];
  int          line_rob     [NCTX][MAXL];
  int          ctx_group    [NCTX][MAXL/4 + 2];

  // BURST LIST
  int burst_total;
  int burst_ctx    [MAXB];
  int burst_src    [MAXB];    // first source line
  int burst_beats  [MAXB];
  int burst_first  [MAXB];
  int burst_last   [MAXB];
  int burst_shift  [MAXB];
  int burst_k0     [MAXB];    // destination line of the first useful halfword
  int burst_kend   [MAXB];    // last destination line touched
  int burst_id     [MAXB];
  int burst_ready  [MAXB];    // cycle from which the fabric may return it
  int burst_sent   [MAXB];    // beats handed over
  int ctx_burst_q  [NCTX][$];

  // Contribution of beat i of burst b to destination lines
  function automatic void beat_lines(int b, int i, output int lo, output int hi);
    int h_lo;
    int h_hi;
    int d_lo;
    int d_hi;
    h_lo = (i == 0) ? burst_first[b] : 0;
    h_hi = (i == burst_beats[b] - 1) ? burst_last[b] : 31;
    d_lo = burst_k0[b] * 32 + ((burst_first[b] + burst_shift[b]) % 32) + 32 * i + h_lo - burst_first[b];
    d_hi = d_lo + h_hi - h_lo;
    lo = d_lo / 32;
    hi = d_hi / 32;
  endfunction

  // Appends one row of a context to the expected lines and the burst list
  task automatic plan_row(int c, int src, int len, inout int dst);
    int la;
    int lb;
    int a;
    int n;
    int b;
    int h0;
    int dest0;
    la = src / 32;
    lb = (src + len - 1) / 32;
    a  = la;
    while (a <= lb) begin
      n = 1 + $urandom_range(3);
      if (scenario == 0 || scenario == 1 || scenario == 4 || scenario == 7)
        n = 4;
      if (scenario == 5)
        n = 1;
      if (a + n - 1 > lb)
        n = lb - a + 1;
      if ((a % 64) + n > 64)
        n = 64 - (a % 64);
      if (burst_total >= MAXB)
        $fatal(1, "setup: more than %0d bursts", MAXB);
      b = burst_total;
      burst_total = burst_total + 1;
      burst_ctx[b]   = c;
      burst_src[b]   = a;
      burst_beats[b] = n;
      burst_first[b] = (a == la) ? (src % 32) : 0;
      burst_last[b]  = (a + n - 1 == lb) ? ((src + len - 1) % 32) : 31;
      h0             = (a == la) ? src : 32 * a;
      dest0          = dst + (h0 - src);
      burst_k0[b]    = dest0 / 32;
      burst_shift[b] = ((dest0 % 32) - burst_first[b] + 32) % 32;
      burst_sent[b]  = 0;
      ctx_burst_q[c].push_back(b);
      for (int i = 0; i < n; i++) begin
        int h_lo;
        int h_hi;
        int last_line;
        h_lo = (i == 0) ? burst_first[b] : 0;
        h_hi = (i == n - 1) ? burst_last[b] : 31;
        last_line = -1;
        for (int h = h_lo; h <= h_hi; h++) begin
          int d;
          int k;
          d = dest0 + 32 * i + h - burst_first[b];
          k = d / 32;
          line_data[c][k][d % 32] = source_word(32 * (a + i) + h);
          line_mask[c][k][d % 32] = 1'b1;
          if (k != last_line)
            line_count[c][k] = line_count[c][k] + 1;
          last_line = k;
          burst_kend[b] = k;
        end
      end
      a = a + n;
    end
    dst = dst + len;
  endtask

  task automatic plan_context(int c);
    int dst;
    int src;
    int len;
    dst = (scenario == 1 && c % 2 == 1) ? 4 : 0;
    if (scenario == 5 || scenario == 7)
      dst = 4;
    if (scenario == 2 || scenario == 3 || scenario == 6)
      dst = $urandom_range(31);
    src = 65536 * (c + 1) + ((scenario == 1 || scenario == 4) ? ((c % 2 == 0) ? 4 : 0) : 0);
    for (int r = 0; r < row_count; r++) begin
      case (scenario)
        0: begin
          len = 64;
          src = 65536 * (c + 1) + 160 * r;
        end
        1, 4, 5, 7: begin
          len = 256;
        end
        2: begin
          len = 1 + $urandom_range(7);
          src = 65536 * (c + 1) + 40 * r + $urandom_range(31);
        end
        6: begin
          len = 1;
          src = 65536 * (c + 1) + 40 * r + $urandom_range(31);
        end
        default: begin
          len = 1 + $urandom_range(150);
          src = 65536 * (c + 1) + 200 * r + $urandom_range(63);
        end
      endcase
      plan_row(c, src, len, dst);
      if (scenario == 1 || scenario == 4 || scenario == 5 || scenario == 7)
        src = src + len;
    end
    ctx_lines[c] = (dst + 31) / 32;
  endtask

  // FABRIC AND PORT MODEL
  bit   rready_q;
  int   offer;            // burst offered this cycle, -1 for none
  int   ready_list [$];   // issued bursts with beats left
  int   rr_pointer;
  int   focus_bank;
  int   focus_lo;
  int   focus_hi;
  int   turn_ctx;
  int   beats_accepted;
  int   stall_cycles;
  int   offer_cycles;
  int   first_beat_cycle;
  int   last_beat_cycle;
  int   cycle;
  int   beat_cycles [$];

  // ID POOL
  bit   id_busy [256];
  int   id_burst [256];
  bit   id_done [256];

  // ISSUE STATE
  int   issue_ctx_rr;
  int   issued;

  // ALLOCATION STATE
  int   alloc_next [NCTX];
  int   alloc_ctx_rr;
  int   alloc_pending_ctx [2];   // per allocation port
  int   alloc_pending_k [2];
  int   group_users [GROUPS];
  int   group_ctx_count [NCTX];
  int   groups_taken [NCTX];
  int   free_groups [$];
  int   group_cap;

  // RETIRE STATE
  int   retire_next [NCTX];
  int   query_code [4];
  int   query_code_q [4];
  int   query_code_d [4];
  int   query_rr [4];
  bit   ready_seen [NCTX][MAXL];
  int   request_ctx [4];
  int   expect_q [4][$];
  int   retired;
  int   errors;
  int   bank_rr [4];
  int   request_cycle [4];
  int   longest_grant_wait;

  function automatic int pick_group(int c);
    int idx;
    idx = -1;
    for (int i = 0; i < free_groups.size(); i++) begin
      if ((scenario != 4 && scenario != 5) || ((free_groups[i] + c) % 4 == 0)) begin
        idx = i;
        break;
      end
    end
    return idx;
  endfunction

  // MAIN LOOP
  always @(posedge clk) begin
    if (rst) begin
      rbeat_valid  <= 1'b0;
      tag_wr_valid <= 1'b0;
      alloc_valid  <= 2'b00;
      ret_valid    <= 4'd0;
      rready_q     <= 1'b0;
      rdy_query_load <= 1'b0;
    end else begin
      cycle = cycle + 1;

      // Port flop and credit
      if (offer >= 0 && rready_q) begin
        automatic int b;
        automatic int i;
        automatic int lo;
        automatic int hi;
        automatic logic [511:0] beat;
        automatic bit err;
        b = offer;
        i = burst_sent[b];
        for (int h = 0; h < 32; h++)
          beat[16*h +: 16] = source_word(32 * (burst_src[b] + i) + h);
        err = ($urandom_range(99) < error_pct);
        rbeat_valid <= 1'b1;
        rbeat_data  <= beat;
        rbeat_id    <= burst_id[b][7:0];
        rbeat_resp  <= err ? 2'd2 : 2'd0;
        rbeat_last  <= (i == burst_beats[b] - 1);
        if (err) begin
          beat_lines(b, i, lo, hi);
          for (int k = lo; k <= hi; k++)
            line_failed[burst_ctx[b]][k] = 1'b1;
        end
        burst_sent[b] = i + 1;
        if (burst_sent[b] == burst_beats[b]) begin
          for (int q = 0; q < ready_list.size(); q++) begin
            if (ready_list[q] == b) begin
              ready_list.delete(q);
              break;
            end
          end
        end
        beats_accepted = beats_accepted + 1;
        beat_cycles.push_back(cycle);
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        last_beat_cycle = cycle;
      end else begin
        rbeat_valid <= 1'b0;
      end
      if (offer >= 0) begin
        offer_cycles = offer_cycles + 1;
        if (!rready_q)
          stall_cycles = stall_cycles + 1;
      end
      rready_q <= r_credit_ok;

      // Fabric offer for the next cycle
      offer = -1;
      if (ready_list.size() > 0) begin
        automatic int cand [$];
        for (int q = 0; q < ready_list.size(); q++)
          if (burst_ready[ready_list[q]] <= cycle)
            cand.push_back(ready_list[q]);
        if (cand.size() > 0) begin
          case (order)
            0: offer = cand[0];
            3: begin
              // Beats of even source lines first: every later beat then
              // completes a line whose first part has left the buffer.
              offer = cand[0];
              for (int q = 0; q < cand.size(); q++) begin
                if (burst_src[cand[q]] % 2 == 0) begin
                  offer = cand[q];
                  break;
                end
              end
            end
            1: begin
              rr_pointer = (rr_pointer + 1) % cand.size();
              offer = cand[rr_pointer];
            end
            4: begin
              // Even source lines first, and beats for the same bank back to back
              automatic int best;
              automatic int best_score;
              best = cand[0];
              best_score = -1;
              for (int q = 0; q < cand.size(); q++) begin
                automatic int lo;
                automatic int hi;
                automatic int score;
                beat_lines(cand[q], burst_sent[cand[q]], lo, hi);
                score = ((burst_src[cand[q]] % 2 == 0) ? 2 : 0)
                      + ((line_rob[burst_ctx[cand[q]]][hi] % 4 == focus_bank) ? 1 : 0);
                if (score > best_score) begin
                  best = cand[q];
                  best_score = score;
                end
              end
              offer = best;
              beat_lines(best, burst_sent[best], focus_lo, focus_hi);
              focus_bank = line_rob[burst_ctx[best]][focus_hi] % 4;
            end
            5: begin
              // The next context in turn with a ready burst offers a beat of
              // its oldest one
              for (int t = 1; t <= contexts && offer < 0; t++) begin
                automatic int cc;
                cc = (turn_ctx + t) % contexts;
                for (int q = 0; q < cand.size(); q++) begin
                  if (burst_ctx[cand[q]] == cc) begin
                    offer = cand[q];
                    turn_ctx = cc;
                    break;
                  end
                end
              end
            end
            default: offer = cand[$urandom_range(cand.size() - 1)];
          endcase
        end
      end

      // ID release
      if (id_release_valid) begin
        automatic int b;
        b = id_burst[id_release_id];
        if (!id_busy[id_release_id] || burst_sent[b] != burst_beats[b] || id_done[id_release_id]) begin
          $error("unexpected ID release %0d", id_release_id);
          errors = errors + 1;
        end
        id_done[id_release_id] = 1'b1;
        id_busy[id_release_id] = 1'b0;
      end

      // Tag write for the next cycle: the first context whose next burst has its lines
      tag_wr_valid <= 1'b0;
      if (issued < burst_total) begin
        automatic int c;
        automatic int b;
        c = -1;
        for (int t = 0; t < contexts; t++) begin
          automatic int cc;
          automatic bit ok;
          cc = (issue_ctx_rr + t) % contexts;
          if (ctx_burst_q[cc].size() > 0) begin
            b = ctx_burst_q[cc][0];
            ok = 1'b1;
            for (int k = burst_k0[b]; k <= burst_kend[b]; k++)
              if (!line_alloced[cc][k])
                ok = 1'b0;
            if (ok) begin
              c = cc;
              break;
            end
          end
        end
        if (c >= 0) begin
          automatic int id;
          id = -1;
          for (int t = 0; t < 256; t++) begin
            automatic int cand_id;
            cand_id = (issued * 37 + t) % 256;
            if (!id_busy[cand_id] && !tag_rd_next[cand_id % 2]) begin
              id = cand_id;
              break;
            end
          end
          if (id >= 0) begin
            automatic logic [63:0] tag;
            automatic int k0;
            automatic int g_next;
            k0 = burst_k0[b];
            g_next = ctx_group[c][k0 / 4 + 1];
            tag = 64'd0;
            tag[3:0]   = c[3:0];
            tag[13:4]  = line_rob[c][k0][9:0];
            tag[21:14] = g_next[7:0];
            tag[23:22] = burst_beats[b] - 1;
            tag[28:24] = burst_shift[b][4:0];
            tag[33:29] = burst_first[b][4:0];
            tag[38:34] = burst_last[b][4:0];
            tag_wr_valid <= 1'b1;
            tag_wr_id    <= id[7:0];
            tag_wr_data  <= tag;
            id_busy[id]  = 1'b1;
            id_done[id]  = 1'b0;
            id_burst[id] = b;
            burst_id[b]  = id;
            burst_ready[b] = cycle + 1 + latency + ((order == 2) ? $urandom_range(20) : 0);
            if (burst_ready[b] < hold)
              burst_ready[b] = hold;
            ready_list.push_back(b);
            void'(ctx_burst_q[c].pop_front());
            issued = issued + 1;
            issue_ctx_rr = (c + 1) % contexts;
          end
        end
      end

      // Allocation: results of this cycle, then the next requests. Port 0
      // takes banks 0 and 2 and port 1 banks 1 and 3, and each port is
      // accepted on its own. As in the allocator, the two ports carry lines
      // of different contexts and at most one of them opens a group.
      for (int port = 0; port < 2; port++) begin
        if (alloc_valid[port] && alloc_ready[port]) begin
          automatic int c;
          automatic int k;
          c = alloc_pending_ctx[port];
          k = alloc_pending_k[port];
          line_alloced[c][k] = 1'b1;
          group_users[line_rob[c][k] / 4] = group_users[line_rob[c][k] / 4] + 1;
          alloc_next[c] = k + 1;
        end
      end
      alloc_valid <= 2'b00;
      begin
        automatic int  first_ctx;
        automatic bit  port_used [2];
        automatic bit  group_opened;
        first_ctx = -1;
        port_used[0] = 1'b0;
        port_used[1] = 1'b0;
        group_opened = 1'b0;
        for (int t = 0; t < contexts && !(port_used[0] && port_used[1]); t++) begin
          automatic int cc;
          automatic int k;
          automatic int port;
          automatic bit ok;
          cc = (alloc_ctx_rr + t) % contexts;
          k = alloc_next[cc];
          port = ((cc + k) % 4) % 2;
          ok = 1'b0;
          if (k < ctx_lines[cc] && !port_used[port]) begin
            if (k / 4 < groups_taken[cc]) begin
              ok = 1'b1;
            end else if (!group_opened && group_ctx_count[cc] < group_cap) begin
              automatic int idx;
              idx = pick_group(cc);
              if (idx >= 0) begin
                ctx_group[cc][k / 4] = free_groups[idx];
                free_groups.delete(idx);
                group_ctx_count[cc] = group_ctx_count[cc] + 1;
                groups_taken[cc] = groups_taken[cc] + 1;
                group_users[ctx_group[cc][k / 4]] = 0;
                group_opened = 1'b1;
                ok = 1'b1;
              end
            end
          end
          if (ok) begin
            line_rob[cc][k] = ctx_group[cc][k / 4] * 4 + (cc + k) % 4;
            alloc_valid[port]             <= 1'b1;
            alloc_line[10*port +: 10]     <= line_rob[cc][k][9:0];
            alloc_mask[32*port +: 32]     <= line_mask[cc][k];
            alloc_count[6*port +: 6]      <= line_count[cc][k][5:0];
            alloc_pending_ctx[port] = cc;
            alloc_pending_k[port]   = k;
            port_used[port] = 1'b1;
            if (first_ctx < 0)
              first_ctx = cc;
          end
        end
        if (first_ctx >= 0)
          alloc_ctx_rr = (first_ctx + 1) % contexts;
      end

      // Retire data check
      for (int bank = 0; bank < 4; bank++) begin
        if (ret_data_valid[bank]) begin
          automatic int code;
          automatic int c;
          automatic int k;
          if (expect_q[bank].size() == 0) begin
            $error("bank %0d: retire data without a grant", bank);
            errors = errors + 1;
          end else begin
            code = expect_q[bank].pop_front();
            c = code / MAXL;
            k = code % MAXL;
            if (ret_mask[32*bank +: 32] !== line_mask[c][k]) begin
              $error("ctx %0d line %0d: mask %h, expected %h", c, k, ret_mask[32*bank +: 32], line_mask[c][k]);
              errors = errors + 1;
            end
            if (ret_fail[bank] !== line_failed[c][k]) begin
              $error("ctx %0d line %0d: fail %b, expected %b", c, k, ret_fail[bank], line_failed[c][k]);
              errors = errors + 1;
            end
            if (!line_failed[c][k]) begin
              for (int p = 0; p < 32; p++) begin
                if (line_mask[c][k][p] && ret_data[512*bank + 16*p +: 16] !== line_data[c][k][p]) begin
                  $error("ctx %0d line %0d halfword %0d: %h, expected %h", c, k, p,
                         ret_data[512*bank + 16*p +: 16], line_data[c][k][p]);
                  errors = errors + 1;
                end
              end
            end
          end
        end
      end

      // Retire grants
      for (int bank = 0; bank < 4; bank++) begin
        if (ret_valid[bank] && ret_ready[bank]) begin
          automatic int c;
          automatic int k;
          automatic int row;
          c = request_ctx[bank];
          k = retire_next[c];
          row = line_rob[c][k] / 4;
          expect_q[bank].push_back(c * MAXL + k);
          retire_next[c] = k + 1;
          retired = retired + 1;
          group_users[row] = group_users[row] - 1;
          if (group_users[row] == 0 && ((k % 4 == 3) || (k == ctx_lines[c] - 1))) begin
            free_groups.push_back(row);
            group_ctx_count[c] = group_ctx_count[c] - 1;
          end
          request_ctx[bank] = -1;
          if (cycle - 1 - request_cycle[bank] > longest_grant_wait)
            longest_grant_wait = cycle - 1 - request_cycle[bank];
        end
      end

      // Query results
      for (int bank = 0; bank < 4; bank++) begin
        if (query_code_d[bank] >= 0 && rdy_query_hit[bank])
          ready_seen[query_code_d[bank] / MAXL][query_code_d[bank] % MAXL] = 1'b1;
        query_code_d[bank] = query_code_q[bank];
        query_code_q[bank] = query_code[bank];
        query_code[bank] = -1;
      end

      // Requests for heads seen ready, queries for the lines behind them
      ret_valid <= 4'd0;
      rdy_query_load <= 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        if (request_ctx[bank] < 0) begin
          for (int t = 0; t < contexts; t++) begin
            automatic int c;
            automatic int k;
            c = (bank_rr[bank] + t) % contexts;
            k = retire_next[c];
            if (k < ctx_lines[c] && line_alloced[c][k] && line_rob[c][k] % 4 == bank && ready_seen[c][k]) begin
              request_ctx[bank] = c;
              request_cycle[bank] = cycle;
              bank_rr[bank] = (c + 1) % contexts;
              break;
            end
          end
        end
        if (request_ctx[bank] >= 0) begin
          automatic int c;
          automatic int k;
          c = request_ctx[bank];
          k = retire_next[c];
          ret_valid[bank]          <= 1'b1;
          ret_row[8*bank +: 8]     <= line_rob[c][k][9:2];
          ret_ctx[4*bank +: 4]     <= c[3:0];
        end
        for (int t = 0; t < 4 * contexts; t++) begin
          automatic int c;
          automatic int k;
          automatic int code;
          c = (query_rr[bank] + t) % contexts;
          k = retire_next[c] + ((query_rr[bank] + t) / contexts) % 4;
          code = c * MAXL + k;
          if (k < ctx_lines[c] && line_alloced[c][k] && line_rob[c][k] % 4 == bank
              && !ready_seen[c][k] && query_code_q[bank] != code && query_code_d[bank] != code) begin
            query_code[bank] = code;
            rdy_query_next[8*bank +: 8] <= line_rob[c][k][9:2];
            rdy_query_load <= 1'b1;
            query_rr[bank] = (query_rr[bank] + t + 1) % (4 * contexts);
            break;
          end
        end
      end
    end
  end

  // QUERY ROW REGISTER
  // The completion tracker's register, with the load and reset that the
  // ROB's copies take. A query is therefore seen one cycle after its
  // choice above.
  always @(posedge clk) begin
    if (rst || rdy_query_load)
      rdy_query_row <= rdy_query_next;
  end

  // RETIRE PART WAITS
  // Cycles in a row in which a data part of a request lost its RAM, read
  // from inside the banks for the report
  logic [4:0] bank_part_read [4];
  logic [4:0] bank_part_done [4];
  int         part_wait [4][4];
  int         longest_part_wait;

  assign bank_part_read[0] = dut.g_bank[0].u_bank.part_read;
  assign bank_part_read[1] = dut.g_bank[1].u_bank.part_read;
  assign bank_part_read[2] = dut.g_bank[2].u_bank.part_read;
  assign bank_part_read[3] = dut.g_bank[3].u_bank.part_read;
  assign bank_part_done[0] = dut.g_bank[0].u_bank.part_done;
  assign bank_part_done[1] = dut.g_bank[1].u_bank.part_done;
  assign bank_part_done[2] = dut.g_bank[2].u_bank.part_done;
  assign bank_part_done[3] = dut.g_bank[3].u_bank.part_done;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int ram = 0; ram < 4; ram++) begin
        if (!rst && ret_valid[bank] && !bank_part_done[bank][ram] && !bank_part_read[bank][ram]) begin
          part_wait[bank][ram] = part_wait[bank][ram] + 1;
          if (part_wait[bank][ram] > longest_part_wait)
            longest_part_wait = part_wait[bank][ram];
        end else begin
          part_wait[bank][ram] = 0;
        end
      end
    end
  end

  // CONTROL OUTPUTS KNOWN AFTER RESET
  always @(posedge clk) begin
    if (!rst && $isunknown({r_credit_ok, tag_rd_next, id_release_valid, alloc_ready, rdy_query_hit,
                            ret_ready, ret_data_valid})) begin
      $error("unknown control output after reset");
      errors = errors + 1;
    end
  end

  // SCENARIO SETUP
  // Clears every record of the bench and lays out a new scenario.
  task automatic setup_scenario();
    for (int c = 0; c < NCTX; c++) begin
      ctx_lines[c] = 0;
      alloc_next[c] = 0;
      retire_next[c] = 0;
      group_ctx_count[c] = 0;
      groups_taken[c] = 0;
      ctx_burst_q[c].delete();
      for (int k = 0; k < MAXL; k++) begin
        line_mask[c][k] = 32'd0;
        line_count[c][k] = 0;
        line_failed[c][k] = 1'b0;
        line_alloced[c][k] = 1'b0;
        ready_seen[c][k] = 1'b0;
      end
      for (int g = 0; g < MAXL / 4 + 2; g++)
        ctx_group[c][g] = 0;
    end
    free_groups.delete();
    for (int g = 0; g < GROUPS; g++)
      free_groups.push_back((g * 97) % GROUPS);
    for (int i = 0; i < 256; i++) begin
      id_busy[i] = 1'b0;
      id_done[i] = 1'b0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      query_code[bank] = -1;
      query_code_q[bank] = -1;
      query_code_d[bank] = -1;
      query_rr[bank] = 0;
      request_ctx[bank] = -1;
      bank_rr[bank] = 0;
      expect_q[bank].delete();
    end
    ready_list.delete();
    beat_cycles.delete();
    group_cap = GROUPS / contexts;
    burst_total = 0;
    issued = 0;
    offer = -1;
    rr_pointer = 0;
    focus_bank = 0;
    turn_ctx = contexts - 1;
    issue_ctx_rr = 0;
    alloc_ctx_rr = 0;
    beats_accepted = 0;
    stall_cycles = 0;
    offer_cycles = 0;
    first_beat_cycle = -1;
    last_beat_cycle = 0;
    retired = 0;
    longest_grant_wait = 0;
    longest_part_wait = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int ram = 0; ram < 4; ram++)
        part_wait[bank][ram] = 0;

    for (int c = 0; c < contexts; c++) begin
      plan_context(c);
      if (ctx_lines[c] > MAXL)
        $fatal(1, "setup: ctx %0d needs %0d lines, more than %0d", c, ctx_lines[c], MAXL);
    end
    for (int c = 0; c < contexts; c++)
      for (int k = 0; k < ctx_lines[c]; k++)
        if (line_count[c][k] < 1 || line_count[c][k] > 32)
          $fatal(1, "setup: ctx %0d line %0d has %0d contributions", c, k, line_count[c][k]);
  endtask

  // SCENARIO RUN
  initial begin
    int done;
    int reset_at;
    if (!$value$plusargs("scenario=%d", scenario))   scenario = 3;
    if (!$value$plusargs("order=%d", order))         order = 2;
    if (!$value$plusargs("latency=%d", latency))     latency = 20;
    if (!$value$plusargs("contexts=%d", contexts))   contexts = 4;
    if (!$value$plusargs("rows=%d", row_count))      row_count = 20;
    if (!$value$plusargs("errors=%d", error_pct))    error_pct = 0;
    if (!$value$plusargs("seed=%d", seed))           seed = 1;
    if (!$value$plusargs("cycles=%d", max_cycles))   max_cycles = 200000;
    if (!$value$plusargs("hold=%d", hold))           hold = 0;
    if (!$value$plusargs("full_rate=%d", full_rate)) full_rate = 0;
    if (!$value$plusargs("reset_at=%d", reset_at))   reset_at = 0;
    void'($urandom(seed));

    cycle = 0;
    errors = 0;
    rdy_query_next = 32'd0;
    rdy_query_load = 1'b0;
    ret_row = 32'd0;
    ret_ctx = 16'd0;
    tag_wr_id = 8'd0;
    tag_wr_data = 64'd0;
    alloc_line = 20'd0;
    alloc_mask = 64'd0;
    alloc_count = 12'd0;
    rbeat_data = 512'd0;
    rbeat_id = 8'd0;
    rbeat_resp = 2'd0;
    rbeat_last = 1'b0;
    setup_scenario();

    // Reset is released away from the clock edge to keep clock-gated
    // flops out of a race with it.
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // A reset in mid-traffic drops the first scenario: beats still owed
    // are never delivered, as in the read port's drain. A new scenario
    // then runs to the end on the same blocks.
    if (reset_at > 0) begin
      while (cycle < reset_at)
        @(posedge clk);
      @(negedge clk);
      rst = 1'b1;
      repeat (50) @(posedge clk);
      setup_scenario();
      @(negedge clk);
      rst = 1'b0;
    end

    done = 0;
    while (!done && cycle < max_cycles) begin
      @(posedge clk);
      done = 1;
      for (int c = 0; c < contexts; c++)
        if (retire_next[c] < ctx_lines[c])
          done = 0;
      for (int bank = 0; bank < 4; bank++)
        if (expect_q[bank].size() > 0)
          done = 0;
    end
    repeat (10) @(posedge clk);

    if (!done) begin
      $error("timeout after %0d cycles: %0d lines retired", cycle, retired);
      errors = errors + 1;
    end
    for (int i = 0; i < 256; i++)
      if (id_busy[i]) begin
        $error("ID %0d never released", i);
        errors = errors + 1;
      end
    if (free_groups.size() != GROUPS) begin
      $error("%0d groups not returned", GROUPS - free_groups.size());
      errors = errors + 1;
    end

    $display("SCENARIO %0d order %0d contexts %0d latency %0d: %0d bursts, %0d lines, %0d beats",
             scenario, order, contexts, latency, burst_total, retired, beats_accepted);
    // Steady state: the middle half of the accepted beats
    if (beat_cycles.size() >= 8) begin
      int lo;
      int hi;
      lo = beat_cycles.size() / 4;
      hi = (3 * beat_cycles.size()) / 4;
      $display("FIGURE read_beats_per_cycle %0.3f (steady window %0d beats in %0d cycles), credit stalls %0d of %0d offer cycles, longest retire wait %0d (part %0d) cycles",
               (1.0 * (hi - lo)) / (beat_cycles[hi] - beat_cycles[lo]), hi - lo, beat_cycles[hi] - beat_cycles[lo],
               stall_cycles, offer_cycles, longest_grant_wait, longest_part_wait);
    end
    if (full_rate != 0 && stall_cycles != 0) begin
      $error("full rate expected: the credit held back %0d offered beats", stall_cycles);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL %0d errors", errors);
    $finish;
  end

endmodule
