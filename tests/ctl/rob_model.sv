// Behavioural stand-in for the rob partition, used by the control-side smoke test.
module rob #(parameter NUM_STREAMS = 8) (
  input  wire clk, input wire rst, input wire scan_en,
  input  wire rbeat_valid, input wire [511:0] rbeat_data, input wire [7:0] rbeat_id,
  input  wire [1:0] rbeat_resp, input wire rbeat_last, output wire r_credit_ok,
  input  wire tag_wr_valid, input wire [7:0] tag_wr_id, input wire [63:0] tag_wr_data,
  output reg [1:0] tag_rd_next, output reg id_release_valid, output reg [7:0] id_release_id,
  input  wire [1:0] alloc_valid, input wire [19:0] alloc_line, input wire [63:0] alloc_mask,
  input  wire [11:0] alloc_count, output wire [1:0] alloc_ready,
  input  wire [31:0] rdy_query_row, input wire [31:0] rdy_query_next, input wire rdy_query_load,
  output reg [3:0] rdy_query_hit,
  input  wire [3:0] ret_valid, input wire [31:0] ret_row, input wire [15:0] ret_ctx,
  output wire [3:0] ret_ready, output reg [3:0] ret_data_valid, output reg [2047:0] ret_data,
  output reg [127:0] ret_mask, output reg [3:0] ret_fail);

  reg [63:0] tags [0:255];
  reg [1:0] beat_no [0:255];
  reg        open_l [0:1023];
  reg [5:0]  cnt [0:1023];
  reg [31:0] msk [0:1023];
  reg [15:0] dat [0:1023][0:31];
  reg        fl [0:1023];
  integer errors = 0;
  reg [31:0] seed = 1;
  reg stall_ret;
  always @(posedge clk) stall_ret <= ($urandom % 4) == 0;
  assign r_credit_ok = 1'b1;
  reg [1:0] alloc_block;
  always @(posedge clk) alloc_block <= {($urandom % 32) == 0, ($urandom % 32) == 0};
  assign alloc_ready = ~alloc_block;
  assign ret_ready = ret_valid & {4{~stall_ret}};

  // copy of the query row, as the banks keep it
  reg [31:0] query_copy;
  always @(posedge clk) if (rst || rdy_query_load) query_copy <= rdy_query_next;

  // delayed retire data (2 cycle)
  reg [3:0] d1_valid; reg [9:0] d1_line [0:3];
  integer i, h, b;
  always @(posedge clk) begin
    tag_rd_next <= $urandom % 4;
    id_release_valid <= 1'b0;
    rdy_query_hit <= 4'd0;
    ret_data_valid <= 4'd0;
    if (rst) begin
      for (i = 0; i < 1024; i = i + 1) begin open_l[i] = 0; cnt[i] = 0; end
      for (i = 0; i < 256; i = i + 1) beat_no[i] = 0;
      d1_valid <= 0;
    end else begin
      if (tag_wr_valid) begin tags[tag_wr_id] = tag_wr_data; beat_no[tag_wr_id] = 0; end
      for (b = 0; b < 2; b = b + 1) begin : alloc
        reg [9:0] ln;
        ln = alloc_line[10*b +: 10];
        if (alloc_valid[b] && alloc_ready[b]) begin
          if (ln[0] != b[0]) begin $display("ROBMODEL ERROR line %0d on alloc port %0d", ln, b); errors = errors + 1; end
          if (open_l[ln]) begin $display("ROBMODEL ERROR alloc of open line %0d", ln); errors = errors + 1; end
          open_l[ln] = 1; cnt[ln] = alloc_count[6*b +: 6]; msk[ln] = alloc_mask[32*b +: 32]; fl[ln] = 0;
          for (h = 0; h < 32; h = h + 1) dat[ln][h] = 16'hdead;
          if (alloc_count[6*b +: 6] == 0) begin $display("ROBMODEL ERROR zero count line %0d", ln); errors = errors + 1; end
        end
      end
      if (rbeat_valid) begin : beat
        reg [63:0] t; reg [3:0] ctx; reg [9:0] line0; reg [7:0] ng; reg [1:0] bm1; reg [4:0] sh, fi, la;
        reg [1:0] bi; integer j, p, lo, pos; reg [9:0] ln; reg [4:0] touched;
        t = tags[rbeat_id]; ctx = t[3:0]; line0 = t[13:4]; ng = t[21:14]; bm1 = t[23:22];
        sh = t[28:24]; fi = t[33:29]; la = t[38:34]; bi = beat_no[rbeat_id];
        touched = 0;
        for (h = 0; h < 32; h = h + 1) begin
          if ((bi != 0 || h >= fi) && (bi != bm1 || h <= la)) begin
            j = bi + ((h + sh) >= 32) - ((fi + sh) >= 32);
            p = ((line0[1:0] - ctx) & 3) + j;
            if (p < 4) ln = {line0[9:2], 2'((line0[1:0] + j) & 3)};
            else ln = {ng, 2'((line0[1:0] + j) & 3)};
            pos = (h + sh) & 31;
            if (!open_l[ln]) begin $display("ROBMODEL ERROR beat id %0d to closed line %0d", rbeat_id, ln); errors = errors + 1; end
            if (!msk[ln][pos]) begin $display("ROBMODEL ERROR beat id %0d hw %0d outside mask line %0d", rbeat_id, pos, ln); errors = errors + 1; end
            dat[ln][pos] = rbeat_data[16*h +: 16];
            if (rbeat_resp != 0) fl[ln] = 1;
            touched[j] = 1;
          end
        end
        for (j = 0; j < 5; j = j + 1) if (touched[j]) begin
          p = ((line0[1:0] - ctx) & 3) + j;
          if (p < 4) ln = {line0[9:2], 2'((line0[1:0] + j) & 3)};
          else ln = {ng, 2'((line0[1:0] + j) & 3)};
          if (cnt[ln] == 0) begin $display("ROBMODEL ERROR count underflow line %0d", ln); errors = errors + 1; end
          else cnt[ln] = cnt[ln] - 1;
        end
        if (bi != bm1 && rbeat_last) begin $display("ROBMODEL ERROR early rlast"); errors = errors + 1; end
        beat_no[rbeat_id] = bi + 1;
        if (rbeat_last) begin id_release_valid <= 1'b1; id_release_id <= rbeat_id; end
      end
      if (query_copy !== rdy_query_row) begin $display("ROBMODEL ERROR query row copy %h, row %h", query_copy, rdy_query_row); errors = errors + 1; end
      for (b = 0; b < 4; b = b + 1) begin : q
        reg [9:0] ln;
        ln = {rdy_query_row[8*b +: 8], 2'(b)};
        rdy_query_hit[b] <= open_l[ln] && cnt[ln] == 0;
      end
      for (b = 0; b < 4; b = b + 1) begin : r
        reg [9:0] ln;
        ln = {ret_row[8*b +: 8], 2'(b)};
        if (d1_valid[b]) begin
          ret_data_valid[b] <= 1'b1;
          for (h = 0; h < 32; h = h + 1) ret_data[512*b + 16*h +: 16] <= dat[d1_line[b]][h];
          ret_mask[32*b +: 32] <= msk[d1_line[b]];
          ret_fail[b] <= fl[d1_line[b]];
        end
        d1_valid[b] <= ret_valid[b] & ret_ready[b];
        if (ret_valid[b] & ret_ready[b]) begin
          if (!open_l[ln] || cnt[ln] != 0) begin $display("ROBMODEL ERROR retire of unready line %0d", ln); errors = errors + 1; end
          d1_line[b] <= ln;
          open_l[ln] = 0;
        end
      end
    end
  end
endmodule
