// Register crossing with and without the answer-owed guard, compared output by output.
module cdc_handshake_miter (
  input wire       clk_reg,
  input wire       clk_core,
  input wire       rst_core_n,
  input wire       rst_reg_n,
  input wire       start,            // the register port wants a round trip
  input wire [1:0] request,
  input wire       cpl_read,         // the core answers a CPL read one cycle later
  input wire [1:0] answer,
  input wire       short_clear       // only for the broken environment
);

  // RESETS, AS AT THE TOP
  wire rst_core;
  wire rst_reg;
  wire core_in_reset_reg;
  wire reg_in_reset_core;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out   (rst_core)
  );

  reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (1'b0),
    .rst_out   (rst_reg)
  );

  reset_sync u_core_in_reset_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out   (core_in_reset_reg)
  );

`ifdef SHORT_CLEAR
  // A clear of any length, which the reset synchronizer never gives
  assign reg_in_reset_core = short_clear;
`else
  reset_sync u_reg_in_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_reg_n),
    .test_mode (1'b0),
    .rst_out   (reg_in_reset_core)
  );
`endif

  // The register port reads the core reset through two flops of clk_reg, and
  // so does the crossing's source side.
  reg core_reset_meta;
  reg core_reset_seen;

  always @(posedge clk_reg) begin
    core_reset_meta <= core_in_reset_reg;
    core_reset_seen <= core_reset_meta;
  end

  // BOTH UNITS
  wire       ready;
  wire       done;
  wire [1:0] src_answer;
  wire       valid;
  wire [1:0] dst_request;
  wire       ready_mutant;
  wire       done_mutant;
  wire [1:0] src_answer_mutant;
  wire       valid_mutant;
  wire [1:0] dst_request_mutant;
  wire       answer_valid;

  cdc_handshake #(
    .REQUEST_WIDTH (2),
    .ANSWER_WIDTH  (2)
  ) u_real (
    .scan_en          (1'b0),
    .src_clk          (clk_reg),
    .src_rst          (rst_reg),
    .src_clear        (core_reset_seen),
    .src_start        (start & ready),
    .src_request      (request),
    .src_ready        (ready),
    .src_done         (done),
    .src_answer       (src_answer),
    .dst_clk          (clk_core),
    .dst_rst          (rst_core),
    .dst_clear        (reg_in_reset_core),
    .dst_valid        (valid),
    .dst_request      (dst_request),
    .dst_answer_valid (answer_valid),
    .dst_answer       (answer)
  );

  cdc_handshake_mutant #(
    .REQUEST_WIDTH (2),
    .ANSWER_WIDTH  (2)
  ) u_mutant (
    .scan_en          (1'b0),
    .src_clk          (clk_reg),
    .src_rst          (rst_reg),
    .src_clear        (core_reset_seen),
    .src_start        (start & ready),
    .src_request      (request),
    .src_ready        (ready_mutant),
    .src_done         (done_mutant),
    .src_answer       (src_answer_mutant),
    .dst_clk          (clk_core),
    .dst_rst          (rst_core),
    .dst_clear        (reg_in_reset_core),
    .dst_valid        (valid_mutant),
    .dst_request      (dst_request_mutant),
    .dst_answer_valid (answer_valid),
    .dst_answer       (answer)
  );

  // CORE ANSWER
  // The descriptor engine's answer timing: its reset is the core reset three cycles later
  // (the write port's two flops and the tree), or one cycle after both resets are low, it
  // answers one cycle after the request, and a CPL read with a record waits one more cycle
  // for the RAM.
  reg [1:0] port_reset;
  reg       engine_reset;
  reg       answer_now;
  reg       answer_next;

  always @(posedge clk_core) begin
    port_reset <= {port_reset[0], rst_core};
    engine_reset <= port_reset[1] | (rst_core & reg_in_reset_core);
    if (engine_reset) begin
      answer_now  <= 1'b0;
      answer_next <= 1'b0;
    end else begin
      answer_now  <= (valid & ~cpl_read) | answer_next;
      answer_next <= valid & cpl_read;
    end
  end

  assign answer_valid = answer_now;

  // OUTPUTS AGREE
  always @* begin
    assert (ready == ready_mutant);
    assert (done == done_mutant);
    assert (src_answer == src_answer_mutant);
    assert (valid == valid_mutant);
    assert (dst_request == dst_request_mutant);
  end

  // REACHED
  // A round trip ends, and the core answers while the register reset clears its side, which
  // is where the guard could matter.
  always @* begin
    cover (done);
    cover (answer_valid & reg_in_reset_core & ~rst_core);
  end

endmodule

// The kit's clock gate: a latch open while the clock is low, and an AND
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
