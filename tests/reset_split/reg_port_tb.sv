`timescale 1ns/1ps

module reg_port_tb;

  localparam real CORE_PERIOD = 0.714;
  localparam real REG_PERIOD  = 4.0;
  localparam real AHEAD       = 0.020;   // early level ahead of the register edge
  localparam real SKEW        = 0.040;   // late copy behind the early one
  localparam      WIDTH       = `SPLIT_WIDTH;

  localparam [7:0] WORD_ID      = 8'h00;
  localparam [7:0] WORD_STATUS  = 8'h02;
  localparam [7:0] WORD_FLUSHED = 8'h03;
  localparam [7:0] WORD_DESC0   = 8'h04;
  localparam [7:0] WORD_PUSH    = 8'h0C;
  localparam [7:0] WORD_QUEUED  = 8'h0D;
  localparam [7:0] WORD_CPL     = 8'h0E;
  localparam [7:0] WORD_POP     = 8'h0F;

  reg clk_reg = 1'b0;
  reg clk_core = 1'b0;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  initial begin
    #0.1;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  // RESETS
  // The core reset's level in the register domain and the register reset's level in the
  // core domain are split; the others come as in the block.
  reg  rst_core_n = 1'b0;
  reg  rst_reg_n = 1'b0;
  wire rst_core;
  wire rst_reg;
  wire core_in_reset_reg;
  wire reg_in_reset_core;
  wire core_in_reset_reg_late;
  wire reg_in_reset_core_late;

  reset_sync u_rst_core (.clk(clk_core), .rst_in_n(rst_core_n), .test_mode(1'b0), .rst_out(rst_core));
  reset_sync u_rst_reg (.clk(clk_reg), .rst_in_n(rst_reg_n), .test_mode(1'b0), .rst_out(rst_reg));
  reset_sync u_core_in_reset_reg (.clk(clk_reg), .rst_in_n(rst_core_n), .test_mode(1'b0),
                                  .rst_out(core_in_reset_reg));
  reset_sync u_reg_in_reset_core (.clk(clk_core), .rst_in_n(rst_reg_n), .test_mode(1'b0),
                                  .rst_out(reg_in_reset_core));

  assign #(SKEW) core_in_reset_reg_late = core_in_reset_reg;
  assign #(SKEW) reg_in_reset_core_late = reg_in_reset_core;

  reg [WIDTH-1:0] split_select = '0;

  // PORT
  reg          reg_req = 1'b0;
  reg          reg_we = 1'b0;
  reg  [9:2]   reg_addr = 8'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire         reg_ack;
  wire         reg_err;
  wire [31:0]  reg_rdata;
  wire         creq_valid;
  wire [1:0]   creq_op;
  wire [255:0] creq_desc;
  reg          cresp_valid = 1'b0;
  reg          cresp_err = 1'b0;
  reg  [31:0]  cresp_data = 32'd0;

  reg_port_split dut (
    .clk_reg                (clk_reg),
    .clk_core               (clk_core),
    .rst_reg                (rst_reg),
    .rst_core               (rst_core),
    .core_in_reset_reg      (core_in_reset_reg),
    .reg_in_reset_core      (reg_in_reset_core),
    .core_in_reset_reg_late (core_in_reset_reg_late),
    .reg_in_reset_core_late (reg_in_reset_core_late),
    .split_select           (split_select),
    .scan_en                (1'b0),
    .reg_req                (reg_req),
    .reg_we                 (reg_we),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .reg_err                (reg_err),
    .reg_irq                (),
    .creq_valid             (creq_valid),
    .creq_op                (creq_op),
    .creq_desc              (creq_desc),
    .cresp_valid            (cresp_valid),
    .cresp_err              (cresp_err),
    .cresp_data             (cresp_data),
    .cpl_waiting            (1'b0)
  );

  integer errors = 0;
  string  trial_name;

  task automatic fail(input string text);
    errors++;
    if (errors <= 12)
      $display("ERROR %s at %0t ps: %s", trial_name, $time, text);
  endtask

  // CORE MODEL
  // Holds the queued count, answers each request four cycles after taking it, and loses
  // both in a core reset. A push whose first descriptor word is not zero carries a tag
  // that must reach the core once.
  integer queued = 0;
  integer core_wait = 0;
  reg     core_busy = 1'b0;
  reg [1:0] core_op;
  integer tags_taken [$];

  always @(posedge clk_core) begin
    cresp_valid <= 1'b0;
    cresp_err <= 1'b0;
    if (rst_core) begin
      queued <= 0;
      core_busy <= 1'b0;
    end else if (creq_valid) begin
      if (core_busy)
        fail("core request taken while an answer is owed");
      if (creq_op == 2'd0 && creq_desc[31:0] != 0) begin
        foreach (tags_taken[i])
          if (tags_taken[i] == creq_desc[31:0])
            fail($sformatf("core took the push tagged %0d twice", creq_desc[31:0]));
        tags_taken.push_back(creq_desc[31:0]);
      end
      core_busy <= 1'b1;
      core_op <= creq_op;
      core_wait <= 4;
    end else if (core_busy) begin
      if (core_wait == 0) begin
        core_busy <= 1'b0;
        cresp_valid <= 1'b1;
        cresp_data <= 32'd0;
        case (core_op)
          2'd0: if (queued < 64) queued <= queued + 1; else cresp_err <= 1'b1;
          2'd1: if (queued > 0) queued <= queued - 1; else cresp_err <= 1'b1;
          2'd2: cresp_data <= 32'(queued);
          default: ;
        endcase
      end else
        core_wait <= core_wait - 1;
    end
  end

  // ANSWER MONITOR
  // Every answer must belong to the one request in flight.
  integer owed = 0;
  integer answers = 0;
  reg     last_error;
  reg [31:0] last_data;

  always @(posedge clk_reg) begin
    if (reg_ack === 1'b1 || reg_err === 1'b1) begin
      if (reg_ack === 1'b1 && reg_err === 1'b1)
        fail("reg_ack and reg_err together");
      if (owed == 0 && !rst_reg)
        fail("an answer with no request in flight");
      owed = 0;
      answers++;
      last_error = reg_err;
      last_data = reg_rdata;
    end
  end

  task automatic send(input reg we, input [7:0] word, input [31:0] data);
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= word;
    reg_wdata <= data;
    owed = 1;
    @(posedge clk_reg);
    reg_req <= 1'b0;
  endtask

  // Returns 1 if one answer came within 60 register cycles.
  task automatic answered(output reg ok);
    integer waited = 0;
    while (owed != 0 && waited < 60) begin
      @(posedge clk_reg);
      waited++;
    end
    ok = (owed == 0);
  endtask

  task automatic access(input reg we, input [7:0] word, input [31:0] data, output reg error,
                        output [31:0] value);
    reg ok;
    send(we, word, data);
    answered(ok);
    if (!ok)
      fail($sformatf("no answer to %s of word %0h", we ? "a write" : "a read", word));
    error = ok ? last_error : 1'b1;
    value = last_data;
  endtask

  task automatic expect_read(input [7:0] word, input [31:0] expected, input string name);
    reg error;
    reg [31:0] value;
    access(1'b0, word, 0, error, value);
    if (error || value != expected)
      fail($sformatf("%s reads %0d (error %0d), not %0d", name, value, error, expected));
  endtask

  // Pushes until one is acknowledged and returns the number acknowledged.
  task automatic push(inout integer pushed);
    reg error;
    reg [31:0] value;
    access(1'b1, WORD_PUSH, 0, error, value);
    if (!error)
      pushed++;
  endtask

  task automatic wait_core_out();
    reg error;
    reg [31:0] value;
    integer polls = 0;
    value = 1;
    while (value[0] && polls < 40) begin
      access(1'b0, WORD_STATUS, 0, error, value);
      polls++;
    end
    if (value[0])
      fail("STATUS bit 0 never fell after the core reset");
  endtask

  // The early level must be high and the late copy low at the split edge.
  integer split_edges = 0;

  always @(posedge clk_reg)
    if (core_in_reset_reg !== core_in_reset_reg_late)
      split_edges++;

  integer core_split_edges = 0;

  always @(posedge clk_core)
    if (reg_in_reset_core !== reg_in_reset_core_late)
      core_split_edges++;

  task automatic core_reset_at(input integer offset);
    repeat (offset + 1) @(posedge clk_reg);
    #(REG_PERIOD - AHEAD) rst_core_n = 1'b0;
    #32 rst_core_n = 1'b1;
  endtask

  // The cut request is owed no answer, so any answer after the reset is one too many.
  task automatic register_reset_at(input integer offset);
    @(posedge clk_reg);
    repeat (offset + 1) @(posedge clk_core);
    #(CORE_PERIOD - AHEAD) rst_reg_n = 1'b0;
    owed = 0;
    #32 rst_reg_n = 1'b1;
  endtask

  // TRIALS
  task automatic start_clean();
    reg error;
    reg [31:0] value;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #40;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (12) @(posedge clk_reg);
    owed = 0;
    tags_taken.delete();
    expect_read(WORD_ID, 32'hB0DE0001, "ID");
    expect_read(WORD_QUEUED, 0, "QUEUED");
  endtask

  // Three acknowledged pushes, then a core reset at a register edge.
  task automatic queued_trial(input integer offset);
    integer pushed = 0;
    trial_name = $sformatf("core reset %0d register cycles after the third push", offset);
    split_edges = 0;
    start_clean();
    repeat (3) push(pushed);
    core_reset_at(offset);
    wait_core_out();
    expect_read(WORD_FLUSHED, pushed, "FLUSHED");
    expect_read(WORD_QUEUED, 0, "QUEUED after the core reset");
    if (split_edges != 1)
      fail($sformatf("the level was split at %0d edges, not one", split_edges));
  endtask

  // A core reset while a request that the core serves is in flight.
  task automatic served_trial(input integer offset, input integer kind);
    integer pushed = 0;
    integer popped = 0;
    reg     ok;
    reg [7:0] word;
    word = kind == 0 ? WORD_PUSH : kind == 1 ? WORD_QUEUED : kind == 2 ? WORD_CPL : WORD_POP;
    trial_name = $sformatf("core reset %0d register cycles into a request to word %0h", offset, word);
    split_edges = 0;
    start_clean();
    repeat (2) push(pushed);

    fork
      send(kind == 0 || kind == 3, word, 0);
      core_reset_at(offset);
    join
    answered(ok);
    if (!ok)
      fail("the request cut by the core reset was never answered");
    else if (!last_error) begin
      pushed += (kind == 0);
      popped += (kind == 3);
    end
    answers = 0;
    repeat (40) @(posedge clk_reg);
    if (answers != 0)
      fail("a second answer to the request cut by the core reset");

    wait_core_out();
    expect_read(WORD_FLUSHED, pushed - popped, "FLUSHED");
    expect_read(WORD_QUEUED, 0, "QUEUED after the core reset");
    push(pushed);
    expect_read(WORD_QUEUED, 1, "QUEUED after a new push");
    if (split_edges != 1)
      fail($sformatf("the level was split at %0d edges, not one", split_edges));
  endtask

  // A register reset alone at a core edge near the one that takes a tagged push.
  task automatic register_trial(input integer offset);
    integer pushed = 0;
    reg error;
    reg [31:0] value;
    reg [31:0] queued_then;
    trial_name = $sformatf("register reset %0d core cycles into a push", offset);
    start_clean();
    split_edges = 0;
    core_split_edges = 0;
    for (int tag = 1; tag <= 2; tag++) begin
      access(1'b1, WORD_DESC0, tag, error, value);
      push(pushed);
    end
    access(1'b1, WORD_DESC0, 3, error, value);

    fork
      send(1'b1, WORD_PUSH, 0);
      register_reset_at(offset);
    join
    repeat (12) @(posedge clk_reg);

    // The cut push counts once or not at all, and the next one is served.
    access(1'b0, WORD_QUEUED, 0, error, queued_then);
    if (error || queued_then < 2 || queued_then > 3)
      fail($sformatf("QUEUED reads %0d (error %0d) after the cut push, not 2 or 3", queued_then, error));
    access(1'b1, WORD_DESC0, 4, error, value);
    access(1'b1, WORD_PUSH, 0, error, value);
    if (error)
      fail("the push after the register reset was refused");
    expect_read(WORD_QUEUED, queued_then + 1, "QUEUED after the next push");
    if (split_edges != 0 || core_split_edges != 1)
      fail($sformatf("the levels were split at %0d register and %0d core edges, not 0 and 1",
                     split_edges, core_split_edges));
  endtask

  initial begin
    integer split;
    string  mode;
    if (!$value$plusargs("split=%d", split)) split = -1;
    if (!$value$plusargs("mode=%s", mode)) mode = "late";
    if (split < 0)
      split_select = (mode == "late") ? '1 : '0;
    else if (mode == "late")
      split_select = WIDTH'(1) << split;
    else
      split_select = ~(WIDTH'(1) << split);

    for (int offset = 0; offset < 3; offset++)
      queued_trial(offset);
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < 12; offset++)
        served_trial(offset, kind);
    for (int offset = 14; offset < 26; offset++)
      register_trial(offset);

    if (errors == 0)
      $display("SPLIT PASS");
    else
      $display("SPLIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #300000;
    $display("SPLIT FAIL watchdog");
    $finish;
  end

endmodule
