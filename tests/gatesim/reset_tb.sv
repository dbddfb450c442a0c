`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 0.714;
  localparam real REG_PERIOD = 4.0;
  localparam int  CORE_RESET_CYCLES = 64;
  localparam int  REG_RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 256;  // core cycles checked after the later release

  // PORTS
  // Inputs rest at idle values: no valid, no request, and the slave readies high.
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;

  wire  [47:0]  axr_araddr;
  wire  [7:0]   axr_arid;
  wire  [7:0]   axr_arlen;
  wire  [2:0]   axr_arsize;
  wire  [1:0]   axr_arburst;
  wire  [3:0]   axr_arcache;
  wire  [2:0]   axr_arprot;
  wire  [3:0]   axr_arqos;
  wire          axr_arvalid;
  logic         axr_arready = 1'b1;
  logic [511:0] axr_rdata = '0;
  logic [7:0]   axr_rid = '0;
  logic [1:0]   axr_rresp = '0;
  logic         axr_rlast = 1'b0;
  logic         axr_rvalid = 1'b0;
  wire          axr_rready;

  wire  [47:0]  axw_awaddr;
  wire  [7:0]   axw_awid;
  wire  [7:0]   axw_awlen;
  wire  [2:0]   axw_awsize;
  wire  [1:0]   axw_awburst;
  wire  [3:0]   axw_awcache;
  wire  [2:0]   axw_awprot;
  wire  [3:0]   axw_awqos;
  wire          axw_awvalid;
  logic         axw_awready = 1'b1;
  wire  [511:0] axw_wdata;
  wire  [63:0]  axw_wstrb;
  wire          axw_wlast;
  wire          axw_wvalid;
  logic         axw_wready = 1'b1;
  logic [7:0]   axw_bid = '0;
  logic [1:0]   axw_bresp = '0;
  logic         axw_bvalid = 1'b0;
  wire          axw_bready;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:2]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_err;
  wire          reg_irq;

  bowdene_dma dut (.*);

  // CONTROL OUTPUTS
  localparam int CONTROLS = 8;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "axr_arvalid", "axr_rready", "axw_awvalid", "axw_wvalid", "axw_bready", "reg_ack", "reg_err", "reg_irq"
  };
  wire [CONTROLS-1:0] control = {reg_irq, reg_err, reg_ack, axw_bready, axw_wvalid, axw_awvalid, axr_rready,
                                 axr_arvalid};

  // Payloads that must be known while their valid is high.
  wire ar_payload = ^{axr_araddr, axr_arid, axr_arlen, axr_arsize, axr_arburst, axr_arcache, axr_arprot, axr_arqos};
  wire aw_payload = ^{axw_awaddr, axw_awid, axw_awlen, axw_awsize, axw_awburst, axw_awcache, axw_awprot, axw_awqos};
  wire w_payload = ^{axw_wdata, axw_wstrb, axw_wlast};
  wire reg_payload = ^reg_rdata;

  // CLOCKS
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  // CHECKS
  bit  checking = 1'b0;
  int  samples = 0;
  int  unknown [CONTROLS];
  real first_unknown [CONTROLS];
  int  payload_faults = 0;
  int  valid_samples = 0;

  task automatic sample();
    if (!checking)
      return;
    samples++;
    for (int index = 0; index < CONTROLS; index++)
      if ($isunknown(control[index])) begin
        if (unknown[index] == 0)
          first_unknown[index] = $realtime;
        unknown[index]++;
      end
    if (axr_arvalid === 1'b1 || axw_awvalid === 1'b1 || axw_wvalid === 1'b1 || reg_ack === 1'b1)
      valid_samples++;
    if ((axr_arvalid === 1'b1 && $isunknown(ar_payload)) || (axw_awvalid === 1'b1 && $isunknown(aw_payload))
        || (axw_wvalid === 1'b1 && $isunknown(w_payload)) || (reg_ack === 1'b1 && $isunknown(reg_payload))) begin
      if (payload_faults == 0)
        $error("payload unknown while its valid is high at %0.3f ns", $realtime);
      payload_faults++;
    end
  endtask

  always @(negedge clk_core) sample();
  always @(negedge clk_reg) sample();

  function automatic int unknown_bits(logic [1023:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction

  // SEQUENCE
  // The releases fall between clock edges, so they never race a capture.
  initial begin
    int failed;

    fork
      #(CORE_RESET_CYCLES * CORE_PERIOD + CORE_PERIOD / 4) rst_core_n = 1'b1;
      #(REG_RESET_CYCLES * REG_PERIOD + REG_PERIOD / 4) rst_reg_n = 1'b1;
    join
    $display("resets released: rst_core_n at %0.3f ns, rst_reg_n at %0.3f ns",
             CORE_RESET_CYCLES * CORE_PERIOD + CORE_PERIOD / 4, $realtime);
    for (int index = 0; index < CONTROLS; index++)
      $display("  %s %b at release", CONTROL_NAME[index], control[index]);

    checking = 1'b1;
    #(CHECK_CYCLES * CORE_PERIOD);
    checking = 1'b0;

    // RESULT
    failed = 0;
    for (int index = 0; index < CONTROLS; index++)
      if (unknown[index] > 0) begin
        failed++;
        $error("%s is unknown in %0d of %0d samples after reset, first at %0.3f ns", CONTROL_NAME[index],
               unknown[index], samples, first_unknown[index]);
      end
    if (payload_faults > 0)
      failed++;

    $display("unknown bits of the data outputs at the end (allowed while their valid is low):");
    $display("  axr_araddr %0d/48, axr_arid %0d/8, axr_arlen %0d/8, axr_arsize %0d/3, axr_arburst %0d/2",
             unknown_bits(axr_araddr, 48), unknown_bits(axr_arid, 8), unknown_bits(axr_arlen, 8),
             unknown_bits(axr_arsize, 3), unknown_bits(axr_arburst, 2));
    $display("  axr_arcache %0d/4, axr_arprot %0d/3, axr_arqos %0d/4", unknown_bits(axr_arcache, 4),
             unknown_bits(axr_arprot, 3), unknown_bits(axr_arqos, 4));
    $display("  axw_awaddr %0d/48, axw_awid %0d/8, axw_awlen %0d/8, axw_awsize %0d/3, axw_awburst %0d/2",
             unknown_bits(axw_awaddr, 48), unknown_bits(axw_awid, 8), unknown_bits(axw_awlen, 8),
             unknown_bits(axw_awsize, 3), unknown_bits(axw_awburst, 2));
    $display("  axw_awcache %0d/4, axw_awprot %0d/3, axw_awqos %0d/4", unknown_bits(axw_awcache, 4),
             unknown_bits(axw_awprot, 3), unknown_bits(axw_awqos, 4));
    $display("  axw_wdata %0d/512, axw_wstrb %0d/64, axw_wlast %0d/1, reg_rdata %0d/32, scan_out %0d/32",
             unknown_bits(axw_wdata, 512), unknown_bits(axw_wstrb, 64), unknown_bits(axw_wlast, 1),
             unknown_bits(reg_rdata, 32), unknown_bits(scan_out, 32));
    $display("%0d samples, %0d with a valid or acknowledge high", samples, valid_samples);

    if (failed == 0)
      $display("RESET PASS: %0d control outputs known over %0d core cycles after reset", CONTROLS, CHECK_CYCLES);
    else
      $display("RESET FAIL: %0d of %0d control outputs unknown, %0d payload faults", failed - (payload_faults > 0),
               CONTROLS, payload_faults);
    $finish;
  end

endmodule
