// Reorder buffer partition: read return path, crossbar, write buffer and four ROB banks.
module rob #(
  parameter NUM_STREAMS  = 8,
  parameter WBUF_ENTRIES = 20,   // partial quarters held for all four banks
  parameter WBUF_PORTS   = 2     // write-buffer drain ports
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  // R beats from the read port
  input  wire          rbeat_valid,
  input  wire [511:0]  rbeat_data,
  input  wire [7:0]    rbeat_id,
  input  wire [1:0]    rbeat_resp,
  input  wire          rbeat_last,
  output wire          r_credit_ok,

  // Read tags
  input  wire          tag_wr_valid,
  input  wire [7:0]    tag_wr_id,
  input  wire [63:0]   tag_wr_data,
  output wire [1:0]    tag_rd_next,
  output wire          id_release_valid,
  output wire [7:0]    id_release_id,

  // Line allocation, two ports in different banks
  input  wire [1:0]    alloc_valid,
  input  wire [19:0]   alloc_line,
  input  wire [63:0]   alloc_mask,
  input  wire [11:0]   alloc_count,
  output wire [1:0]    alloc_ready,

  // Ready query, one per bank
  input  wire [31:0]   rdy_query_row,
  input  wire [31:0]   rdy_query_next,
  input  wire          rdy_query_load,
  output wire [3:0]    rdy_query_hit,

  // Retire reads, one per bank
  input  wire [3:0]    ret_valid,
  input  wire [31:0]   ret_row,
  input  wire [15:0]   ret_ctx,
  output wire [3:0]    ret_ready,
  output wire [3:0]    ret_data_valid,
  output wire [2047:0] ret_data,
  output wire [127:0]  ret_mask,
  output wire [3:0]    ret_fail
);

  // RETURN PATH
  wire [3:0]    arr_valid;
  wire [31:0]   arr_row;
  wire [319:0]  arr_row_hot;
  wire [15:0]   arr_full;
  wire [3:0]    arr_error;
  wire [511:0]  arr_data;
  wire [15:0]   arr_age;
  wire [1:0]    next_line_valid;
  wire [1:0]    next_bank_lo;
  wire [7:0]    next_full;
  wire [1:0]    next_part_valid;
  wire [3:0]    next_part_bank;
  wire [15:0]   next_part_row;
  wire [3:0]    next_part_ram;
  wire [1:0]    part_valid;
  wire [3:0]    part_bank;
  wire [15:0]   part_row;
  wire [3:0]    part_ram;
  wire [15:0]   part_hmask;
  wire [255:0]  part_data;
  wire [7:0]    part_age;
  wire          stage1_valid;

  rd_return #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_rd_return (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .rbeat_valid      (rbeat_valid),
    .rbeat_data       (rbeat_data),
    .rbeat_id         (rbeat_id),
    .rbeat_resp       (rbeat_resp),
    .rbeat_last       (rbeat_last),
    .tag_wr_valid     (tag_wr_valid),
    .tag_wr_id        (tag_wr_id),
    .tag_wr_data      (tag_wr_data),
    .tag_rd_next      (tag_rd_next),
    .id_release_valid (id_release_valid),
    .id_release_id    (id_release_id),
    .stage1_valid     (stage1_valid),
    .arr_valid        (arr_valid),
    .arr_row          (arr_row),
    .arr_row_hot      (arr_row_hot),
    .arr_full         (arr_full),
    .arr_error        (arr_error),
    .arr_data         (arr_data),
    .arr_age          (arr_age),
    .next_line_valid  (next_line_valid),
    .next_bank_lo     (next_bank_lo),
    .next_full        (next_full),
    .next_part_valid  (next_part_valid),
    .next_part_bank   (next_part_bank),
    .next_part_row    (next_part_row),
    .next_part_ram    (next_part_ram),
    .part_valid       (part_valid),
    .part_bank        (part_bank),
    .part_row         (part_row),
    .part_ram         (part_ram),
    .part_hmask       (part_hmask),
    .part_data        (part_data),
    .part_age         (part_age)
  );

  // WRITE BUFFER
  wire [3:0]                bank_first;
  wire [3:0]                query_busy;
  wire [3:0]                drain_read;
  wire [2*WBUF_PORTS-1:0]   read_ram;
  wire [8*WBUF_PORTS-1:0]   read_row;
  wire [3:0]                drain_write;
  wire [7:0]                write_ram;
  wire [31:0]               write_row;
  wire [3:0]                write_merge;
  wire [31:0]               write_hmask;
  wire [511:0]              write_data;
  wire [15:0]               part_claim;

  rob_wbuf #(
    .ENTRIES (WBUF_ENTRIES),
    .PORTS   (WBUF_PORTS)
  ) u_wbuf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .part_valid      (part_valid),
    .part_bank       (part_bank),
    .part_row        (part_row),
    .part_ram        (part_ram),
    .part_hmask      (part_hmask),
    .part_data       (part_data),
    .part_age        (part_age),
    .next_part_valid (next_part_valid),
    .next_part_bank  (next_part_bank),
    .next_part_row   (next_part_row),
    .next_part_ram   (next_part_ram),
    .bank_first      (bank_first),
    .next_line_valid (next_line_valid),
    .next_bank_lo    (next_bank_lo),
    .next_full       (next_full),
    .query_row       (rdy_query_row),
    .query_next      (rdy_query_next),
    .query_load      (rdy_query_load),
    .query_busy      (query_busy),
    .rbeat_valid     (rbeat_valid),
    .stage1_valid    (stage1_valid),
    .r_credit_ok     (r_credit_ok),
    .drain_read      (drain_read),
    .read_ram        (read_ram),
    .read_row        (read_row),
    .drain_write     (drain_write),
    .write_ram       (write_ram),
    .write_row       (write_row),
    .write_merge     (write_merge),
    .write_hmask     (write_hmask),
    .write_data      (write_data),
    .ret_claim       (part_claim)
  );

  // ALLOCATION ROUTING
  // Port 0 serves banks 0 and 2 and port 1 banks 1 and 3, as the write
  // buffer's drain ports do.
  wire [3:0] bank_alloc_valid;
  wire [3:0] bank_alloc_ready;

  genvar bank;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_alloc
      localparam       PORT       = bank % 2;
      localparam [1:0] BANK_INDEX = bank;

      assign bank_alloc_valid[bank] = alloc_valid[PORT] & (alloc_line[10*PORT + 1] == BANK_INDEX[1]);
    end
  endgenerate

  assign alloc_ready = {bank_alloc_ready[{alloc_line[11], 1'b1}], bank_alloc_ready[{alloc_line[1], 1'b0}]};

  // BANKS
  wire [3:0] query_ready;

  assign rdy_query_hit = query_ready & ~query_busy;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      localparam PORT = bank % WBUF_PORTS;

      rob_bank u_bank (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .arr_valid      (arr_valid[bank]),
        .arr_row        (arr_row[8*bank +: 8]),
        .arr_row_hot    (arr_row_hot[80*bank +: 80]),
        .arr_full       (arr_full[4*bank +: 4]),
        .arr_error      (arr_error[bank]),
        .arr_data       (arr_data),
        .arr_age        (arr_age[4*bank +: 4]),
        .first          (bank_first[bank]),
        .drain_read     (drain_read[bank]),
        .read_ram       (read_ram[2*PORT +: 2]),
        .read_row       (read_row[8*PORT +: 8]),
        .drain_write    (drain_write[bank]),
        .write_ram      (write_ram[2*bank +: 2]),
        .write_row      (write_row[8*bank +: 8]),
        .write_merge    (write_merge[bank]),
        .write_hmask    (write_hmask[8*bank +: 8]),
        .write_data     (write_data[128*bank +: 128]),
        .alloc_valid    (bank_alloc_valid[bank]),
        .alloc_row      (alloc_line[10*PORT + 2 +: 8]),
        .alloc_mask     (alloc_mask[32*PORT +: 32]),
        .alloc_count    (alloc_count[6*PORT +: 6]),
        .alloc_ready    (bank_alloc_ready[bank]),
        .query_row      (rdy_query_row[8*bank +: 8]),
        .query_next     (rdy_query_next[8*bank +: 8]),
        .query_load     (rdy_query_load),
        .query_ready    (query_ready[bank]),
        .ret_valid      (ret_valid[bank]),
        .ret_row        (ret_row[8*bank +: 8]),
        .ret_ready      (ret_ready[bank]),
        .ret_data_valid (ret_data_valid[bank]),
        .ret_data       (ret_data[512*bank +: 512]),
        .ret_mask       (ret_mask[32*bank +: 32]),
        .ret_fail       (ret_fail[bank]),
        .part_claim     (part_claim[4*bank +: 4])
      );
    end
  endgenerate

  // CHECKS
  // A line is stored without regard to its context, so ret_ctx is only
  // checked here.
  integer check_bank;

  always @(negedge clk) begin
    if (!rst) begin
      assert (!(alloc_valid[0] & alloc_line[0]));
      assert (!(alloc_valid[1] & ~alloc_line[10]));
      for (check_bank = 0; check_bank < 4; check_bank = check_bank + 1)
        assert (!(ret_valid[check_bank] & ret_ready[check_bank] & (ret_ctx[4*check_bank +: 4] >= NUM_STREAMS)));
    end
  end

endmodule
