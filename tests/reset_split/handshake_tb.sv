`timescale 1ns/1ps

module handshake_tb;

  localparam real CORE_PERIOD = 0.714;
  localparam real REG_PERIOD  = 4.0;
  localparam real AHEAD       = 0.020;   // early level ahead of the core edge
  localparam real SKEW        = 0.040;   // late copy behind the early one
  localparam      WIDTH       = `SPLIT_WIDTH;

  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  initial begin
    #0.1;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  reg             src_rst = 1'b1;
  reg             dst_rst = 1'b1;
  reg             dst_clear = 1'b0;
  reg             dst_clear_late = 1'b0;
  reg [WIDTH-1:0] split_select = '0;

  // SOURCE
  reg          src_start = 1'b0;
  reg  [257:0] src_request = '0;
  wire         src_ready;
  wire         src_done;
  wire [32:0]  src_answer;

  // DESTINATION MODEL
  // Takes each request once and answers it three cycles later.
  wire         dst_valid;
  wire [257:0] dst_request;
  reg          dst_answer_valid = 1'b0;
  reg  [32:0]  dst_answer = '0;
  reg          dst_busy = 1'b0;
  integer      dst_wait = 0;
  integer      taken [$];

  cdc_handshake_split dut (
    .scan_en          (1'b0),
    .src_clk          (clk_reg),
    .src_rst          (src_rst),
    .src_clear        (1'b0),
    .src_start        (src_start),
    .src_request      (src_request),
    .src_ready        (src_ready),
    .src_done         (src_done),
    .src_answer       (src_answer),
    .dst_clk          (clk_core),
    .dst_rst          (dst_rst),
    .dst_clear        (dst_clear),
    .dst_clear_late   (dst_clear_late),
    .split_select     (split_select),
    .dst_valid        (dst_valid),
    .dst_request      (dst_request),
    .dst_answer_valid (dst_answer_valid),
    .dst_answer       (dst_answer)
  );

  integer errors = 0;
  string  trial_name;

  task automatic fail(input string text);
    errors++;
    if (errors <= 12)
      $display("ERROR %s at %0t ps: %s", trial_name, $time, text);
  endtask

  always @(posedge clk_core) begin
    dst_answer_valid <= 1'b0;
    if (dst_valid) begin
      if (dst_busy)
        fail($sformatf("request %0d taken while an answer is owed", dst_request[15:0]));
      foreach (taken[i])
        if (taken[i] == dst_request[15:0])
          fail($sformatf("request %0d taken twice", dst_request[15:0]));
      taken.push_back(dst_request[15:0]);
      dst_busy <= 1'b1;
      dst_wait <= 3;
      dst_answer <= {1'b0, 16'd0, dst_request[15:0] + 16'd1000};
    end else if (dst_busy) begin
      if (dst_wait == 0) begin
        dst_answer_valid <= 1'b1;
        dst_busy <= 1'b0;
      end else
        dst_wait <= dst_wait - 1;
    end
  end

  // The early level must be high and the late copy low at the split edge.
  integer split_edges = 0;

  always @(posedge clk_core)
    if (dst_clear !== dst_clear_late)
      split_edges++;

  // Sends one request and returns its answer, or -1 if none came.
  task automatic request(input integer tag, output integer answer);
    integer waited;
    @(posedge clk_reg);
    while (!src_ready) @(posedge clk_reg);
    src_start <= 1'b1;
    src_request <= 258'(tag);
    @(posedge clk_reg);
    src_start <= 1'b0;
    waited = 0;
    answer = -1;
    while (waited < 40 && answer < 0) begin
      @(posedge clk_reg);
      if (src_done)
        answer = src_answer[15:0];
      waited++;
    end
  endtask

  // TRIALS
  // A register reset alone falls at a core edge while the request crosses.
  // The two clocks drift, so each offset is tried at three phases between them.
  task automatic trial(input integer offset, input integer phase, input integer first);
    integer answer;
    trial_name = $sformatf("register reset %0d core cycles after the request, phase %0d", offset, phase);
    split_edges = 0;
    taken.delete();

    @(posedge clk_reg);
    src_rst <= 1'b1;
    dst_rst <= 1'b1;
    repeat (3) @(posedge clk_reg);
    src_rst <= 1'b0;
    dst_rst <= 1'b0;
    repeat (phase) @(posedge clk_reg);

    fork
      begin
        @(posedge clk_reg);
        while (!src_ready) @(posedge clk_reg);
        src_start <= 1'b1;
        src_request <= 258'(first);
        @(posedge clk_reg);
        src_start <= 1'b0;
      end
      begin
        @(posedge clk_reg);
        while (!src_ready) @(posedge clk_reg);
        repeat (offset + 1) @(posedge clk_core);
        #(CORE_PERIOD - AHEAD);
        dst_clear = 1'b1;
        src_rst = 1'b1;
        #(SKEW) dst_clear_late = 1'b1;
      end
    join

    // Held for 32 ns, then released at an edge of each clock
    #32;
    @(posedge clk_reg);
    src_rst <= 1'b0;
    repeat (3) @(posedge clk_core);
    dst_clear <= 1'b0;
    #(SKEW) dst_clear_late = 1'b0;
    repeat (4) @(posedge clk_reg);

    request(first + 1, answer);
    if (answer < 0)
      fail("no answer to the request after the reset");
    else if (answer != first + 1 + 1000)
      fail($sformatf("the request after the reset got the answer %0d", answer));
    if (split_edges != 1)
      fail($sformatf("the level was split at %0d edges, not one", split_edges));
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

    for (int offset = 0; offset < 20; offset++)
      for (int phase = 0; phase < 3; phase++)
        trial(offset, phase, 100 * offset + 10 * phase + 10);

    if (errors == 0)
      $display("SPLIT PASS");
    else
      $display("SPLIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #60000;
    $display("SPLIT FAIL watchdog");
    $finish;
  end

endmodule
