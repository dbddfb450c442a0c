// Directed case of a retire grant behind a close that arrivals hold off.
`timescale 1ns/1ps

module rob_close_tb;

  localparam int       BANK   = 2;
  localparam int       X_ROW  = 10;
  localparam int       ROW_A  = 12;      // the two lines whose write-backs hold the close
  localparam int       ROW_B  = 14;
  localparam [6:0]     CLOSED = 7'b0100000;

  int y_row;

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
    .NUM_STREAMS (8)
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

  // BANK OBSERVATION
  // Arrivals and line state of the bank, read from inside it. The arrivals
  // give the write-back cycles that the rule is checked against.
  logic         bank_arr_valid;
  logic [7:0]   bank_arr_row;
  logic [4:0]   bank_part_read;
  logic [1791:0] bank_state;

  assign bank_arr_valid = dut.g_bank[2].u_bank.arr_valid;
  assign bank_arr_row   = dut.g_bank[2].u_bank.arr_row;
  assign bank_part_read = dut.g_bank[2].u_bank.part_read;
  assign bank_state     = dut.g_bank[2].u_bank.state_flat;

  // LINES
  // Line 0 is X, line 1 is Y, lines 2 and 3 take a single halfword each,
  // so their arrivals write back without taking a data RAM.
  int           line_row [4];
  logic [31:0]  line_mask [4];
  logic [511:0] line_beat [4];

  function automatic logic [511:0] beat_data(int line);
    logic [511:0] data;
    for (int h = 0; h < 32; h++)
      data[16*h +: 16] = 16'(32'h9e37 * (line + 1) + 32'h7f4a * h);
    return data;
  endfunction

  // SCRIPT STATE
  int cycle;
  int errors;
  int step;
  int alloc_index;
  int tag_index;
  int beat_cycle [4];        // cycle in which each line's beat is in the port flop
  int arrival_cycle [4];
  int arrival_delay;
  int g;                     // planned grant of X
  int x_grant;
  int y_grant;
  int y_request;
  int y_parts_read;          // cycle in which Y's last part was read
  int x_close;               // cycle in which X's close is taken
  int writeback_even [$];
  int writeback_odd [$];
  int data_expect [$];
  int check_cycle;
  bit credit_before;

  function automatic bit has_writeback(int c, int row);
    if (row % 2 == 0) begin
      foreach (writeback_even[i])
        if (writeback_even[i] == c)
          return 1'b1;
    end else begin
      foreach (writeback_odd[i])
        if (writeback_odd[i] == c)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // The first cycle from c on in which a close of the row can be written
  function automatic int close_taken(int c, int row);
    int t;
    t = c;
    while (has_writeback(t, row))
      t = t + 1;
    return t;
  endfunction

  function automatic string at(int c);
    if (c == g)
      return "g";
    return (c > g) ? $sformatf("g+%0d", c - g) : $sformatf("g-%0d", g - c);
  endfunction

  task automatic fail(string text);
    $error("%s", text);
    errors = errors + 1;
  endtask

  // MAIN LOOP
  // Each pass sees the outputs of the cycle that has just ended (cycle) and
  // drives the inputs of the next one.
  always @(posedge clk) begin
    if (rst) begin
      rbeat_valid    <= 1'b0;
      tag_wr_valid   <= 1'b0;
      alloc_valid    <= 2'b00;
      ret_valid      <= 4'd0;
      rdy_query_load <= 1'b0;
    end else begin
      // Observations
      for (int line = 0; line < 4; line++)
        if (bank_arr_valid && bank_arr_row == line_row[line] && arrival_cycle[line] < 0)
          arrival_cycle[line] = cycle;
      if (bank_arr_valid) begin
        if (bank_arr_row[0])
          writeback_odd.push_back(cycle + 1);
        else
          writeback_even.push_back(cycle + 1);
      end
      if (ret_valid[BANK] && ret_row[8*BANK +: 8] == y_row[7:0] && bank_part_read != 5'd0)
        y_parts_read = cycle;
      if (ret_valid[BANK] && ret_ready[BANK]) begin
        if (ret_row[8*BANK +: 8] == X_ROW) begin
          x_grant = cycle;
          data_expect.push_back(0);
        end else begin
          y_grant = cycle;
          data_expect.push_back(1);
        end
      end
      if (ret_data_valid[BANK]) begin
        if (data_expect.size() == 0) begin
          fail("retire data without a grant");
        end else begin
          automatic int line;
          line = data_expect.pop_front();
          if (ret_data[512*BANK +: 512] !== line_beat[line] || ret_mask[32*BANK +: 32] !== line_mask[line]
              || ret_fail[BANK] !== 1'b0)
            fail($sformatf("row %0d read back wrong data", line_row[line]));
        end
      end
      if (id_release_valid && id_release_id > 8'd3)
        fail($sformatf("release of unknown ID %0d", id_release_id));

      if (rbeat_valid && !credit_before)
        fail("a beat went out without the read credit");
      credit_before = r_credit_ok;

      // Inputs of the next cycle
      alloc_valid  <= 2'b00;
      tag_wr_valid <= 1'b0;
      rbeat_valid  <= 1'b0;
      case (step)
        // Allocation of the four lines, all in bank 2 on port 0
        0: begin
          if (alloc_valid[0] && alloc_ready[0])
            alloc_index = alloc_index + 1;
          if (alloc_index < 4) begin
            alloc_valid[0]     <= 1'b1;
            alloc_line[9:0]    <= 10'(4 * line_row[alloc_index] + BANK);
            alloc_mask[31:0]   <= line_mask[alloc_index];
            alloc_count[5:0]   <= 6'd1;
          end else begin
            step = 1;
          end
        end
        // Read tags, one single-beat burst a line with IDs 0 to 3
        1: begin
          if (tag_index < 4) begin
            if (!tag_rd_next[tag_index % 2]) begin
              automatic logic [63:0] tag;
              tag = 64'd0;
              tag[13:4]  = 10'(4 * line_row[tag_index] + BANK);
              tag[38:34] = (tag_index < 2) ? 5'd31 : 5'd0;
              tag_wr_valid <= 1'b1;
              tag_wr_id    <= 8'(tag_index);
              tag_wr_data  <= tag;
              tag_index = tag_index + 1;
            end
          end else begin
            step = 2;
          end
        end
        // X and Y arrive; their arrivals give the return path's delay
        2: begin
          if (beat_cycle[0] < 0) begin
            beat_cycle[0] = cycle + 1;
            rbeat_valid <= 1'b1;
            rbeat_id    <= 8'd0;
            rbeat_data  <= line_beat[0];
            rbeat_last  <= 1'b1;
            rbeat_resp  <= 2'd0;
          end else if (beat_cycle[1] < 0) begin
            beat_cycle[1] = cycle + 1;
            rbeat_valid <= 1'b1;
            rbeat_id    <= 8'd1;
            rbeat_data  <= line_beat[1];
          end else if (arrival_cycle[1] >= 0 && cycle > arrival_cycle[1] + 10) begin
            arrival_delay = arrival_cycle[0] - beat_cycle[0];
            g = cycle + arrival_delay + 4;
            beat_cycle[2] = g - arrival_delay;
            beat_cycle[3] = g + 1 - arrival_delay;
            step = 3;
          end
        end
        // Arrivals of rows 12 and 14 in g and g + 1, X asked for from g on,
        // Y from the cycle after X's grant
        3: begin
          for (int line = 2; line < 4; line++) begin
            if (beat_cycle[line] == cycle + 1) begin
              rbeat_valid <= 1'b1;
              rbeat_id    <= 8'(line);
              rbeat_data  <= line_beat[line];
            end
          end
          ret_valid[BANK] <= 1'b0;
          if (cycle + 1 >= g && x_grant < 0) begin
            ret_valid[BANK]          <= 1'b1;
            ret_row[8*BANK +: 8]     <= 8'(X_ROW);
          end else if (x_grant >= 0 && y_grant < 0) begin
            if (y_request < 0)
              y_request = cycle + 1;
            ret_valid[BANK]          <= 1'b1;
            ret_row[8*BANK +: 8]     <= y_row[7:0];
          end
          if (y_grant >= 0) begin
            check_cycle = cycle + 8;
            step = 4;
          end
        end
        default: ;
      endcase
      cycle = cycle + 1;
    end
  end

  // QUERY ROW REGISTER
  always @(posedge clk) begin
    if (rst || rdy_query_load)
      rdy_query_row <= rdy_query_next;
  end

  // RUN
  initial begin
    if (!$value$plusargs("y_row=%d", y_row))
      y_row = 20;
    line_row[0] = X_ROW;
    line_row[1] = y_row;
    line_row[2] = ROW_A;
    line_row[3] = ROW_B;
    for (int line = 0; line < 4; line++) begin
      line_mask[line]     = (line < 2) ? 32'hffff_ffff : 32'h0000_0001;
      line_beat[line]     = beat_data(line);
      beat_cycle[line]    = -1;
      arrival_cycle[line] = -1;
    end
    cycle = 0;
    errors = 0;
    step = 0;
    alloc_index = 0;
    tag_index = 0;
    x_grant = -1;
    y_grant = -1;
    y_request = -1;
    y_parts_read = -1;
    check_cycle = -1;
    credit_before = 1'b0;
    alloc_line = 20'd0;
    alloc_mask = 64'd0;
    alloc_count = 12'd0;
    rbeat_data = 512'd0;
    rbeat_id = 8'd0;
    rbeat_resp = 2'd0;
    rbeat_last = 1'b1;
    tag_wr_id = 8'd0;
    tag_wr_data = 64'd0;
    rdy_query_next = 32'd0;
    ret_row = 32'd0;
    ret_ctx = 16'd0;

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    while (!(step == 4 && cycle >= check_cycle) && cycle < 500)
      @(posedge clk);
    @(negedge clk);

    if (step != 4) begin
      fail($sformatf("timeout in step %0d", step));
    end else begin
      automatic int x_expect;
      automatic int y_expect;

      // The rule: a grant comes once every part is read and the bank's one
      // held close is taken in that cycle or was taken before.
      x_close  = close_taken(x_grant + 1, X_ROW);
      x_expect = g;
      y_expect = (y_parts_read > x_close) ? y_parts_read : x_close;

      if (arrival_cycle[2] != g || arrival_cycle[3] != g + 1)
        fail($sformatf("rows %0d and %0d arrived in %s and %s, not g and g+1",
                       ROW_A, ROW_B, at(arrival_cycle[2]), at(arrival_cycle[3])));
      if (x_grant != x_expect)
        fail($sformatf("X granted in %s, expected g", at(x_grant)));
      if (y_grant != y_expect)
        fail($sformatf("Y granted in %s, expected %s", at(y_grant), at(y_expect)));
      if (y_request != g + 1 || y_parts_read != g + 1)
        fail($sformatf("Y asked for in %s and its last part read in %s, not g+1",
                       at(y_request), at(y_parts_read)));
      if (x_close != g + 3)
        fail($sformatf("X's close taken in %s, not g+3", at(x_close)));
      if (bank_state[7*X_ROW +: 7] !== CLOSED)
        fail($sformatf("row %0d reads back %b, not closed", X_ROW, bank_state[7*X_ROW +: 7]));
      if (bank_state[7*y_row +: 7] !== CLOSED)
        fail($sformatf("row %0d reads back %b, not closed", y_row, bank_state[7*y_row +: 7]));
      if (data_expect.size() != 0)
        fail("retire data missing");

      $display("FIGURE grant_cycles X (row %0d) granted in %s, write-backs of rows %0d and %0d in %s and %s, X closed in %s, Y (row %0d) asked for in %s, last part read in %s, granted in %s (rule %s)",
               X_ROW, at(x_grant), ROW_A, ROW_B, at(arrival_cycle[2] + 1), at(arrival_cycle[3] + 1), at(x_close),
               y_row, at(y_request), at(y_parts_read), at(y_grant), at(y_expect));
    end

    if (errors == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL %0d errors", errors);
    $finish;
  end

endmodule
