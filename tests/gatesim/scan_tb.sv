`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS = 32;
  localparam real CORE_PERIOD = 0.714;
  localparam real REG_PERIOD = 4.0;
  localparam int  MARGIN = 256;  // shifts checked after the longest chain of a clock is full

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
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
  logic         axr_arready = 1'b0;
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
  logic         axw_awready = 1'b0;
  wire  [511:0] axw_wdata;
  wire  [63:0]  axw_wstrb;
  wire          axw_wlast;
  wire          axw_wvalid;
  logic         axw_wready = 1'b0;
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

  // CHAIN TABLE
  // One word per chain: length in bits 15:0, inversion parity in bit 16, clock in bits 19:17
  // (0 for clk_core, 1 for clk_reg).
  logic [31:0] chain_word [CHAINS];
  int          chain_length [CHAINS];
  bit          chain_parity [CHAINS];
  int          chain_clock [CHAINS];
  int          shifts [2];

  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          unknown [CHAINS];
  int          first_shift [CHAINS];
  logic        first_seen [CHAINS];
  bit          first_expected [CHAINS];

  function automatic bit pattern_bit(int chain, int shift);
    logic [31:0] hash;
    hash = shift * 32'h9E3779B1 + chain * 32'h85EBCA6B + 32'h2545F491;
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7FEB352D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846CA68B;
    hash = hash ^ (hash >> 16);
    return hash[0];
  endfunction

  // After n edges of its clock a chain of length L shows the bit that went in at shift n - L.
  task automatic shift_step(int clock, int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] != clock)
        continue;
      if (edges >= chain_length[chain]) begin
        logic seen;
        bit   expected;
        seen = scan_out[chain];
        expected = pattern_bit(chain, edges - chain_length[chain]) ^ chain_parity[chain];
        checked[chain]++;
        if (seen !== expected) begin
          if (seen === 1'bx || seen === 1'bz)
            unknown[chain]++;
          else
            wrong[chain]++;
          if (wrong[chain] + unknown[chain] == 1) begin
            first_shift[chain] = edges;
            first_seen[chain] = seen;
            first_expected[chain] = expected;
          end
        end
      end
      scan_in[chain] = pattern_bit(chain, edges);
    end
  endtask

  initial begin
    string table_file;
    int    failed;

    // CHAIN TABLE
    if (!$value$plusargs("chains=%s", table_file)) begin
      $error("no chain table given (+chains=FILE)");
      $finish;
    end
    $readmemh(table_file, chain_word);
    shifts = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = chain_word[chain][15:0];
      chain_parity[chain] = chain_word[chain][16];
      chain_clock[chain] = chain_word[chain][19:17];
      // A chain that could not be traced is left out of the shift and fails below.
      if ($isunknown(chain_word[chain]) || chain_length[chain] == 0 || chain_clock[chain] > 1) begin
        chain_clock[chain] = -1;
        continue;
      end
      if (chain_length[chain] + MARGIN > shifts[chain_clock[chain]])
        shifts[chain_clock[chain]] = chain_length[chain] + MARGIN;
    end
    $display("shifting %0d core and %0d register clock cycles", shifts[0], shifts[1]);

    // SHIFT
    // Each clock stops low once its own chains have been checked.
    #1;
    fork
      begin
        shift_step(0, 0);
        for (int edges = 1; edges <= shifts[0]; edges++) begin
          #(CORE_PERIOD / 2) clk_core = 1'b1;
          #(CORE_PERIOD / 2) clk_core = 1'b0;
          shift_step(0, edges);
        end
      end
      begin
        #0.2;
        shift_step(1, 0);
        for (int edges = 1; edges <= shifts[1]; edges++) begin
          #(REG_PERIOD / 2) clk_reg = 1'b1;
          #(REG_PERIOD / 2) clk_reg = 1'b0;
          shift_step(1, edges);
        end
      end
    join

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] < 0) begin
        failed++;
        $error("scan chain %0d has no entry in the chain table and was not shifted", chain);
      end
      else if (checked[chain] == 0 || wrong[chain] + unknown[chain] > 0) begin
        failed++;
        $error("scan chain %0d (%s, %0d flops, parity %0d): %0d of %0d shifts wrong and %0d unknown; first at shift %0d, scan_out[%0d] = %b, expected %b",
               chain, chain_clock[chain] ? "clk_reg" : "clk_core", chain_length[chain], chain_parity[chain],
               wrong[chain], checked[chain], unknown[chain], first_shift[chain], chain, first_seen[chain],
               first_expected[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains, each checked over at least %0d shifts after filling", CHAINS, MARGIN);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
