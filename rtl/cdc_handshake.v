// Four-phase request and answer crossing between two asynchronous clocks.
module cdc_handshake #(
  parameter REQUEST_WIDTH = 258,
  parameter ANSWER_WIDTH  = 33
) (
  input  wire                     scan_en,

  // SOURCE SIDE
  input  wire                     src_clk,
  input  wire                     src_rst,
  input  wire                     src_clear,          // destination reset, registered in src_clk
  input  wire                     src_start,
  input  wire [REQUEST_WIDTH-1:0] src_request,
  output wire                     src_ready,
  output reg                      src_done,
  output reg  [ANSWER_WIDTH-1:0]  src_answer,

  // DESTINATION SIDE
  input  wire                     dst_clk,
  input  wire                     dst_rst,
  input  wire                     dst_clear,          // source reset from its synchronizer in dst_clk
  output reg                      dst_valid,
  output reg  [REQUEST_WIDTH-1:0] dst_request,
  input  wire                     dst_answer_valid,
  input  wire [ANSWER_WIDTH-1:0]  dst_answer
);

  reg                     src_req;
  reg [REQUEST_WIDTH-1:0] src_hold;
  wire                    src_ack_seen;
  wire                    src_load;
  wire                    src_capture;

  reg                     dst_clear_meta;
  reg                     dst_clear_seen;
  reg                     dst_ack;
  reg                     dst_owner;                  // the pending answer belongs to the source
  reg                     dst_outstanding;            // the destination owes an answer
  reg [ANSWER_WIDTH-1:0]  dst_answer_hold;
  wire                    dst_req_seen;
  wire                    dst_start;
  wire                    dst_answer_load;

  // SOURCE CONTROL
  assign src_ready   = ~src_req & ~src_ack_seen;
  assign src_load    = src_start & src_ready & ~src_clear;
  assign src_capture = src_req & src_ack_seen;

  always @(posedge src_clk) begin
    if (src_rst | src_clear)
      src_req <= 1'b0;
    else if (src_load)
      src_req <= 1'b1;
    else if (src_capture)
      src_req <= 1'b0;
  end

  always @(posedge src_clk) begin
    if (src_rst | src_clear)
      src_done <= 1'b0;
    else
      src_done <= src_capture;
  end

  // SOURCE REQUEST HOLD
  // Not reset, so that a source reset cannot change the request while the
  // destination may still be capturing it.
  wire src_hold_clk;

  clock_gate u_src_hold_gate (
    .clk         (src_clk),
    .enable      (src_load),
    .test_enable (scan_en),
    .gated_clk   (src_hold_clk)
  );

  always @(posedge src_hold_clk)
    src_hold <= src_request;

  // SOURCE ANSWER CAPTURE
  wire src_answer_clk;

  clock_gate u_src_answer_gate (
    .clk         (src_clk),
    .enable      (src_capture),
    .test_enable (scan_en),
    .gated_clk   (src_answer_clk)
  );

  always @(posedge src_answer_clk)
    src_answer <= dst_answer_hold;

  // DESTINATION CLEAR
  // dst_clear rises at any point of the cycle, and one edge of it decides
  // the start, the owner, the owed answer and the capture gate together, so
  // the destination reads two flops of its own clock instead.
  always @(posedge dst_clk) begin
    dst_clear_meta <= dst_clear;
    dst_clear_seen <= dst_clear_meta;
  end

  // DESTINATION CONTROL
  assign dst_start       = dst_req_seen & ~dst_ack & ~dst_owner & ~dst_outstanding & ~dst_clear_seen;
  assign dst_answer_load = dst_answer_valid & dst_owner;

  always @(posedge dst_clk) begin
    if (dst_rst)
      dst_valid <= 1'b0;
    else
      dst_valid <= dst_start;
  end

  // A source reset only drops the ownership. The destination still owes the
  // answer, and the next request waits for it to be swallowed.
  always @(posedge dst_clk) begin
    if (dst_rst)
      dst_outstanding <= 1'b0;
    else if (dst_start)
      dst_outstanding <= 1'b1;
    else if (dst_answer_valid)
      dst_outstanding <= 1'b0;
  end

  always @(posedge dst_clk) begin
    if (dst_rst | dst_clear_seen)
      dst_owner <= 1'b0;
    else if (dst_start)
      dst_owner <= 1'b1;
    else if (dst_answer_valid)
      dst_owner <= 1'b0;
  end

  always @(posedge dst_clk) begin
    if (dst_rst | dst_clear_seen)
      dst_ack <= 1'b0;
    else if (dst_answer_load & dst_req_seen)
      dst_ack <= 1'b1;
    else if (~dst_req_seen)
      dst_ack <= 1'b0;
  end

  // DESTINATION REQUEST CAPTURE
  wire dst_request_clk;

  clock_gate u_dst_request_gate (
    .clk         (dst_clk),
    .enable      (dst_start),
    .test_enable (scan_en),
    .gated_clk   (dst_request_clk)
  );

  always @(posedge dst_request_clk)
    dst_request <= src_hold;

  // DESTINATION ANSWER HOLD
  wire dst_answer_clk;

  clock_gate u_dst_answer_gate (
    .clk         (dst_clk),
    .enable      (dst_answer_load),
    .test_enable (scan_en),
    .gated_clk   (dst_answer_clk)
  );

  always @(posedge dst_answer_clk)
    dst_answer_hold <= dst_answer;

  // SYNCHRONIZERS
  sync_bit u_req_sync (
    .clk      (dst_clk),
    .rst      (dst_rst),
    .data_in  (src_req),
    .data_out (dst_req_seen)
  );

  sync_bit u_ack_sync (
    .clk      (src_clk),
    .rst      (src_rst),
    .data_in  (dst_ack),
    .data_out (src_ack_seen)
  );

  // CHECKS
  always @(posedge src_clk)
    if (!src_rst)
      assert (!(src_start && !src_ready));

  always @(posedge dst_clk)
    if (!dst_rst)
      assert (!(dst_answer_valid && !dst_outstanding));

endmodule
