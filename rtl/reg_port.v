// Register port on clk_reg, with the request crossing into the core.
module reg_port (
  input  wire         clk_reg,
  input  wire         clk_core,
  input  wire         rst_reg,
  input  wire         rst_core,
  input  wire         core_in_reset_reg,
  input  wire         reg_in_reset_core,
  input  wire         scan_en,

  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [9:2]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output reg          reg_ack,
  output reg  [31:0]  reg_rdata,
  output reg          reg_err,
  output reg          reg_irq,

  output wire         creq_valid,
  output wire [1:0]   creq_op,
  output wire [255:0] creq_desc,
  input  wire         cresp_valid,
  input  wire         cresp_err,
  input  wire [31:0]  cresp_data,
  input  wire         cpl_waiting
);

  localparam [31:0] BLOCK_ID = 32'hB0DE0001;

  localparam [7:0] WORD_ID      = 8'h00;
  localparam [7:0] WORD_CTRL    = 8'h01;
  localparam [7:0] WORD_STATUS  = 8'h02;
  localparam [7:0] WORD_FLUSHED = 8'h03;
  localparam [7:0] WORD_PUSH    = 8'h0C;
  localparam [7:0] WORD_QUEUED  = 8'h0D;
  localparam [7:0] WORD_CPL     = 8'h0E;
  localparam [7:0] WORD_POP     = 8'h0F;

  localparam [1:0] OP_PUSH   = 2'd0;
  localparam [1:0] OP_POP    = 2'd1;
  localparam [1:0] OP_QUEUED = 2'd2;
  localparam [1:0] OP_CPL    = 2'd3;

  // CORE RESET LEVEL
  // core_in_reset_reg rises at any point of the cycle. The sequencer, the
  // crossing's source side, STATUS, the mirror and FLUSHED read two flops of
  // this clock instead, so that all of them see the core reset on one edge.
  reg core_reset_meta;
  reg core_reset_seen;

  always @(posedge clk_reg) begin
    core_reset_meta <= core_in_reset_reg;
    core_reset_seen <= core_reset_meta;
  end

  // PORT INPUTS
  reg        request;
  reg        write;
  reg [7:0]  address;
  reg [31:0] write_data;
  wire       port_clk;

  clock_gate u_port_gate (
    .clk         (clk_reg),
    .enable      (reg_req),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge clk_reg)
    request <= reg_req & ~rst_reg;

  always @(posedge port_clk) begin
    write <= reg_we;
    address <= reg_addr;
    write_data <= reg_wdata;
  end

  // DECODE
  wire       in_map     = address[7:4] == 4'd0;
  wire       desc_word  = in_map & (address[3:2] == 2'b01 | address[3:2] == 2'b10);
  wire [2:0] desc_index = {address[3], address[1:0]};

  reg       core_access;
  reg [1:0] access_op;

  always @(*) begin
    core_access = 1'b0;
    access_op = OP_PUSH;
    case (address)
      WORD_PUSH: begin
        core_access = write;
        access_op = OP_PUSH;
      end
      WORD_POP: begin
        core_access = write;
        access_op = OP_POP;
      end
      WORD_QUEUED: begin
        core_access = ~write;
        access_op = OP_QUEUED;
      end
      WORD_CPL: begin
        core_access = ~write;
        access_op = OP_CPL;
      end
      default: ;
    endcase
  end

  // REQUEST SEQUENCING
  // After a register reset the queued-count mirror is reloaded from the core
  // before any software request is served.
  reg        pending;                                 // software request waiting
  reg        reload;                                  // mirror reload owed
  reg        cross_active;
  reg [1:0]  cross_op;
  wire       cross_ready;
  wire       cross_done;
  wire [32:0] cross_answer;

  wire serve            = pending & ~reload & ~cross_active;
  wire serve_local      = serve & ~core_access;
  wire serve_core_error = serve & core_access & core_reset_seen;
  wire start_software   = serve & core_access & ~core_reset_seen & cross_ready;
  wire start_reload     = reload & ~cross_active & ~core_reset_seen & cross_ready;
  wire cross_start      = start_software | start_reload;
  wire cross_end        = cross_active & (cross_done | core_reset_seen);
  // A core reset seen at any point of the round trip, the cycle of the answer
  // included, turns the answer into reg_err and leaves the mirror alone.
  wire cross_error      = core_reset_seen | cross_answer[32];
  wire cross_success    = cross_active & cross_done & ~cross_error;
  wire cross_answered   = cross_end & ~reload;

  always @(posedge clk_reg) begin
    if (rst_reg)
      pending <= 1'b0;
    else if (request)
      pending <= 1'b1;
    else if (serve_local | serve_core_error | start_software)
      pending <= 1'b0;
  end

  always @(posedge clk_reg) begin
    if (rst_reg)
      reload <= 1'b1;
    else if (core_reset_seen | cross_end)
      reload <= 1'b0;
  end

  always @(posedge clk_reg) begin
    if (rst_reg)
      cross_active <= 1'b0;
    else if (cross_start)
      cross_active <= 1'b1;
    else if (cross_end)
      cross_active <= 1'b0;
  end

  always @(posedge clk_reg) begin
    if (rst_reg)
      cross_op <= OP_QUEUED;
    else if (start_software)
      cross_op <= access_op;
    else if (start_reload)
      cross_op <= OP_QUEUED;
  end

  // DESCRIPTOR STAGING
  wire [255:0] descriptor;

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : g_desc
      localparam [2:0] INDEX = word;
      reg [31:0] value;
      wire       load = serve_local & write & desc_word & desc_index == INDEX;
      wire       value_clk;

      clock_gate u_gate (
        .clk         (clk_reg),
        .enable      (load | rst_reg),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
      );

      always @(posedge value_clk) begin
        if (rst_reg)
          value <= 32'd0;
        else
          value <= write_data;
      end

      assign descriptor[word*32 +: 32] = value;
    end
  endgenerate

  // CORE CROSSING
  cdc_handshake #(
    .REQUEST_WIDTH (258),
    .ANSWER_WIDTH  (33)
  ) u_cross (
    .scan_en          (scan_en),
    .src_clk          (clk_reg),
    .src_rst          (rst_reg),
    .src_clear        (core_reset_seen),
    .src_start        (cross_start),
    .src_request      ({start_reload ? OP_QUEUED : access_op, descriptor}),
    .src_ready        (cross_ready),
    .src_done         (cross_done),
    .src_answer       (cross_answer),
    .dst_clk          (clk_core),
    .dst_rst          (rst_core),
    .dst_clear        (reg_in_reset_core),
    .dst_valid        (creq_valid),
    .dst_request      ({creq_op, creq_desc}),
    .dst_answer_valid (cresp_valid),
    .dst_answer       ({cresp_err, cresp_data})
  );

  // COMPLETION LEVEL
  wire completion_waiting;

  sync_bit u_cpl_sync (
    .clk      (clk_reg),
    .rst      (rst_reg),
    .data_in  (cpl_waiting),
    .data_out (completion_waiting)
  );

  // CTRL
  reg  interrupt_enable;
  wire ctrl_write = serve_local & write & address == WORD_CTRL;

  always @(posedge clk_reg) begin
    if (rst_reg)
      interrupt_enable <= 1'b0;
    else if (ctrl_write)
      interrupt_enable <= write_data[0];
  end

  // QUEUED MIRROR
  // Tracks pushed and unpopped descriptors from the core's answers, so that a
  // core reset can add them to FLUSHED. The core keeps its queue through a
  // register reset, so the mirror does too and is only cleared by a core
  // reset. The reload after a register reset corrects it for an access that
  // the reset cut off.
  reg [6:0] mirror;
  wire      mirror_clk;

  clock_gate u_mirror_gate (
    .clk         (clk_reg),
    .enable      (core_reset_seen | cross_success),
    .test_enable (scan_en),
    .gated_clk   (mirror_clk)
  );

  always @(posedge mirror_clk) begin
    if (core_reset_seen)
      mirror <= 7'd0;
    else begin
      case (cross_op)
        OP_PUSH:   mirror <= mirror + 7'd1;
        OP_POP:    mirror <= mirror - 7'd1;
        OP_QUEUED: mirror <= cross_answer[6:0];
        default:   mirror <= mirror;
      endcase
    end
  end

  // FLUSHED
  reg [31:0] flushed;
  wire       flushed_clk;
  wire       flushed_clear = serve_local & write & address == WORD_FLUSHED;
  wire [31:0] flushed_base = flushed_clear ? 32'd0 : flushed;
  wire [31:0] flushed_add  = core_reset_seen ? {25'd0, mirror} : 32'd0;

  clock_gate u_flushed_gate (
    .clk         (clk_reg),
    .enable      (rst_reg | flushed_clear | core_reset_seen),
    .test_enable (scan_en),
    .gated_clk   (flushed_clk)
  );

  always @(posedge flushed_clk) begin
    if (rst_reg)
      flushed <= 32'd0;
    else
      flushed <= flushed_base + flushed_add;
  end

  // READ DATA
  reg [31:0] local_data;

  always @(*) begin
    local_data = 32'd0;
    case (address)
      WORD_ID:      local_data = BLOCK_ID;
      WORD_CTRL:    local_data = {31'd0, interrupt_enable};
      WORD_STATUS:  local_data = {30'd0, completion_waiting, core_reset_seen};
      WORD_FLUSHED: local_data = flushed;
      default:      if (desc_word) local_data = descriptor[desc_index*32 +: 32];
    endcase
  end

  // ANSWER
  wire answer       = serve_local | serve_core_error | cross_answered;
  wire answer_error = serve_local & ~in_map | serve_core_error | cross_answered & cross_error;
  reg [31:0] answer_data;

  always @(*) begin
    answer_data = 32'd0;
    if (serve_local & ~write)
      answer_data = local_data;
    else if (cross_answered & ~cross_error & cross_op != OP_POP)
      answer_data = cross_answer[31:0];
  end

  always @(posedge clk_reg) begin
    if (rst_reg) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end else begin
      reg_ack <= answer & ~answer_error;
      reg_err <= answer & answer_error;
    end
  end

  wire rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (rst_reg | answer),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (rst_reg)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= answer_data;
  end

  // INTERRUPT
  always @(posedge clk_reg) begin
    if (rst_reg)
      reg_irq <= 1'b0;
    else
      reg_irq <= interrupt_enable & completion_waiting;
  end

  // CHECKS
  always @(posedge clk_reg)
    if (!rst_reg)
      assert (mirror <= 7'd64);

endmodule
