`timescale 1ns/1ps

module flushed_tb;

  localparam [7:0] WORD_ID      = 8'h00;
  localparam [7:0] WORD_STATUS  = 8'h02;
  localparam [7:0] WORD_FLUSHED = 8'h03;
  localparam [7:0] WORD_DESC0   = 8'h04;
  localparam [7:0] WORD_PUSH    = 8'h0C;
  localparam [7:0] WORD_QUEUED  = 8'h0D;

  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  initial begin
    #0.13;
    forever #0.357 clk_core = ~clk_core;
  end
  always #2.0 clk_reg = ~clk_reg;

  reg rst_core_n = 1'b0;
  reg rst_reg_n = 1'b0;

  reg          reg_req = 1'b0;
  reg          reg_we = 1'b0;
  reg  [9:2]   reg_addr = 8'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire         reg_ack;
  wire         reg_err;
  wire [31:0]  reg_rdata;
  wire         arvalid;
  wire         awvalid;
  wire         wvalid;

  // The read fabric never takes an AR, so every pushed descriptor stays queued.
  bowdene_dma dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (32'd0),
    .scan_out    (),
    .axr_araddr  (),
    .axr_arid    (),
    .axr_arlen   (),
    .axr_arsize  (),
    .axr_arburst (),
    .axr_arcache (),
    .axr_arprot  (),
    .axr_arqos   (),
    .axr_arvalid (arvalid),
    .axr_arready (1'b0),
    .axr_rdata   (512'd0),
    .axr_rid     (8'd0),
    .axr_rresp   (2'd0),
    .axr_rlast   (1'b0),
    .axr_rvalid  (1'b0),
    .axr_rready  (),
    .axw_awaddr  (),
    .axw_awid    (),
    .axw_awlen   (),
    .axw_awsize  (),
    .axw_awburst (),
    .axw_awcache (),
    .axw_awprot  (),
    .axw_awqos   (),
    .axw_awvalid (awvalid),
    .axw_awready (1'b1),
    .axw_wdata   (),
    .axw_wstrb   (),
    .axw_wlast   (),
    .axw_wvalid  (wvalid),
    .axw_wready  (1'b1),
    .axw_bid     (8'd0),
    .axw_bresp   (2'd0),
    .axw_bvalid  (1'b0),
    .axw_bready  (),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err),
    .reg_irq     ()
  );

  integer errors = 0;
  string  trial_name;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %s at %0t ps: %s", trial_name, $time, text);
  endtask

  // REGISTER ACCESS
  task automatic access(input reg we, input [7:0] word, input [31:0] data, output reg error,
                        output [31:0] value);
    integer waited = 0;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= word;
    reg_wdata <= data;
    @(posedge clk_reg);
    reg_req <= 1'b0;
    while (reg_ack !== 1'b1 && reg_err !== 1'b1 && waited < 200) begin
      @(posedge clk_reg);
      waited++;
    end
    error = (reg_ack !== 1'b1);
    value = reg_rdata;
    if (waited == 200)
      fail($sformatf("no answer to word %0h", word));
  endtask

  task automatic expect_read(input [7:0] word, input [31:0] expected, input string name);
    reg error;
    reg [31:0] value;
    access(1'b0, word, 0, error, value);
    if (error || value != expected)
      fail($sformatf("%s reads %0d (error %0d), not %0d", name, value, error, expected));
  endtask

  // A CONVERT of one 64-byte row, each with its own regions and tag
  task automatic push(input integer index);
    reg error;
    reg [31:0] value;
    reg [31:0] words [0:7];
    words[0] = {8'd0, 8'(index), 16'd0};
    words[1] = {16'd1, 16'd1};
    words[2] = {16'd32, 16'd1};
    words[3] = 32'h0010_0000 + 32'h1000 * index;
    words[4] = 32'd0;
    words[5] = 32'h0080_0000 + 32'h1000 * index;
    words[6] = 32'd0;
    words[7] = 32'd0;
    for (int word = 0; word < 8; word++)
      access(1'b1, WORD_DESC0 + 8'(word), words[word], error, value);
    access(1'b1, WORD_PUSH, 0, error, value);
    if (error)
      fail($sformatf("push %0d answered with an error", index));
  endtask

  // TRIALS
  // Descriptors queued, a register reset of 32 ns, and a core reset of 32 ns that falls
  // a given time after the register reset ends.
  task automatic trial(input integer count, input real delay);
    reg error;
    reg [31:0] value;
    integer polls = 0;
    trial_name = $sformatf("%0d queued, core reset %.1f ns after the register reset", count, delay);

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #40;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (12) @(posedge clk_reg);
    expect_read(WORD_ID, 32'hB0DE0001, "ID");
    for (int index = 0; index < count; index++)
      push(index);
    expect_read(WORD_QUEUED, count, "QUEUED");

    @(posedge clk_reg);
    #1.3 rst_reg_n = 1'b0;
    #32 rst_reg_n = 1'b1;
    #(delay) rst_core_n = 1'b0;
    #32 rst_core_n = 1'b1;

    value = 1;
    while (value[0] && polls < 40) begin
      access(1'b0, WORD_STATUS, 0, error, value);
      polls++;
    end
    if (value[0])
      fail("STATUS bit 0 never fell");
    expect_read(WORD_FLUSHED, count, "FLUSHED");
    expect_read(WORD_QUEUED, 0, "QUEUED after the core reset");
  endtask

  initial begin
    real delays [0:10] = '{20.0, 21.0, 22.5, 24.0, 25.5, 27.0, 28.5, 29.1, 31.0, 36.0, 60.0};
    foreach (delays[i])
      trial(2 + i % 5, delays[i]);
    trial(6, 20.0);
    trial(6, 29.1);

    if (errors == 0)
      $display("FLUSHED PASS");
    else
      $display("FLUSHED FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FLUSHED FAIL watchdog");
    $finish;
  end

endmodule
