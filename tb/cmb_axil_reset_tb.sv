// Testbench of the AXI4-Lite slave's netlist with its link reset swept across an s_axi_aclk edge.
`timescale 1ns/100fs

module cmb_axil_reset_tb;

  // TIMING
  localparam realtime HALF_PERIOD = 0.6667ns;  // 750 MHz on the 100 fs grid
  localparam realtime RELEASE_DELAY = 50ps;    // release behind its edge
  localparam real FIRST_OFFSET_PS = -59.5;
  localparam real LAST_OFFSET_PS = 19.5;
  localparam int WAIT_EDGES = 3;               // handshake to the reset's edge
  localparam int ANSWER_CYCLES = 8;
  localparam int RESET_CYCLES = 6;
  localparam int CORE_READY_CYCLES = 3;
  localparam int RESPONSE_BOUND = 8;
  localparam int QUIET_CYCLES = 20;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam string SWEEPS [2] = '{"waiting", "accept"};

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // DUT
  logic        clk = 1'b0;
  logic        rst = 1'b0;
  logic        rst_link = 1'b1;
  logic        core_ready = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_word;
  logic [3:0]  request_wdata;
  logic        request_strobe;
  logic        answer_valid = 1'b0;
  logic [31:0] answer_rdata = '0;

  cmb_axil_slave dut (
    .clk           (clk),
    .rst           (rst),
    .rst_link      (rst_link),
    .core_ready    (core_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_word  (request_word),
    .request_wdata (request_wdata),
    .request_strobe(request_strobe),
    .answer_valid  (answer_valid),
    .answer_rdata  (answer_rdata)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // BENCH STATE
  typedef struct {
    int         edge_index;
    logic       write;
    logic [1:0] resp;
    logic [31:0] rdata;
  } response_t;

  string     arrivals;
  int        edge_count = 0;
  response_t responses [$];
  int        forwarded = 0;
  logic      forwarded_write;
  logic [9:0] forwarded_word;
  logic      checks_on = 1'b0;
  logic      unknown_seen = 1'b0;
  int        errors = 0;

  int        sweep_points [string];
  int        sweep_errors [string];
  int        figure_least [string];
  int        figure_most [string];

  // CORE MODEL
  // A link reset cancels the pending answer at once, because the core side of the link is reset too.
  logic        core_pending = 1'b0;
  int          core_answer_edge;
  logic [31:0] core_rdata;

  function automatic logic [31:0] rdata_for(logic [9:0] word);
    return {16'hC0DE, 6'd0, word};
  endfunction

  always @(posedge rst_link) begin
    core_pending = 1'b0;
    @(negedge clk);
    core_ready = 1'b0;
  end

  always @(negedge rst_link) begin
    repeat (CORE_READY_CYCLES) @(negedge clk);
    if (!rst_link)
      core_ready = 1'b1;
  end

  always @(negedge clk) begin
    answer_valid = 1'b0;
    if (core_pending && edge_count + 1 == core_answer_edge) begin
      answer_valid = 1'b1;
      answer_rdata = core_rdata;
      core_pending = 1'b0;
    end
  end

  // MONITOR
  // Outputs are read at the rising edge before the netlist's flops update, so each value is the one
  // that edge samples.
  always @(posedge clk) begin
    edge_count++;
    if (checks_on && $isunknown({s_axi_bvalid, s_axi_rvalid, request_valid, s_axi_awready, s_axi_arready}))
      unknown_seen = 1'b1;
    if (s_axi_bvalid && s_axi_bready)
      responses.push_back('{edge_count, 1'b1, s_axi_bresp, 32'd0});
    if (s_axi_rvalid && s_axi_rready)
      responses.push_back('{edge_count, 1'b0, s_axi_rresp, s_axi_rdata});
    if (request_valid) begin
      forwarded++;
      forwarded_write = request_write;
      forwarded_word = request_word;
      if (!rst_link) begin
        core_pending = 1'b1;
        core_answer_edge = edge_count + ANSWER_CYCLES;
        core_rdata = rdata_for(request_word);
      end
    end
  end

  // STEPS
  // Every step starts and ends at a falling edge.
  task automatic before_edge(int edge_index);
    while (edge_count < edge_index - 1)
      @(negedge clk);
  endtask

  task automatic bench_fault(string message);
    $display("ERROR bench fault: %s", message);
    $error("bench fault");
    $display("BENCH FAIL bench fault: %s", message);
    $finish;
  endtask

  task automatic start_access(logic write, logic [11:0] address, output int handshake_edge);
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = {20'h5A5A5, address};
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    for (int cycle = 0; ; cycle++) begin
      @(negedge clk);
      if (write ? s_axi_awready : s_axi_arready)
        break;
      if (cycle == RESPONSE_BOUND)
        bench_fault($sformatf("the slave accepted no %s", write ? "write" : "read"));
    end
    handshake_edge = edge_count + 1;
  endtask

  task automatic clear_records();
    responses.delete();
    forwarded = 0;
    unknown_seen = 1'b0;
  endtask

  task automatic end_access();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  task automatic release_link(int edge_index);
    before_edge(edge_index);
    #(HALF_PERIOD + RELEASE_DELAY) rst_link = 1'b0;
    @(negedge clk);
  endtask

  // JUDGING
  function automatic string channel(logic write);
    return write ? "write" : "read";
  endfunction

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      default: return $sformatf("resp %b", resp);
    endcase
  endfunction

  function automatic string response_list(logic write, int from_edge);
    string text = "";
    foreach (responses[index])
      if (responses[index].write == write)
        text = {text, text == "" ? "" : ", ", $sformatf("%s at +%0d", resp_name(responses[index].resp),
                responses[index].edge_index - from_edge)};
    return text;
  endfunction

  // One response on the access's channel, with the expected code, no later than bound edges after from_edge.
  // The outcome is empty on a pass, else a word (none, two, OKAY, SLVERR, late, X) and the responses seen.
  function automatic string outcome(logic write, logic [1:0] expected, int from_edge, int bound,
                                    logic [31:0] expected_rdata, output int first_edge);
    int count = 0;
    int stray = 0;
    first_edge = -1;
    foreach (responses[index]) begin
      if (responses[index].write != write) begin
        stray++;
      end else begin
        count++;
        if (count == 1)
          first_edge = responses[index].edge_index;
      end
    end
    if (unknown_seen)
      return "X on a valid or ready output";
    if (stray > 0)
      return $sformatf("%0d responses on the %s channel", stray, channel(!write));
    if (count == 0)
      return "none";
    if (count > 1)
      return $sformatf("%s (%s)", count == 2 ? "two" : $sformatf("%0d", count), response_list(write, from_edge));
    if (responses[0].resp !== expected)
      return $sformatf("%s (%s)", resp_name(responses[0].resp), response_list(write, from_edge));
    if (first_edge - from_edge > bound)
      return $sformatf("late (%s)", response_list(write, from_edge));
    if (!write && expected == RESP_OKAY && responses[0].rdata !== expected_rdata)
      return $sformatf("RDATA %h for %h", responses[0].rdata, expected_rdata);
    return "";
  endfunction

  function automatic void record(string sweep, logic write, real offset_ps, string result);
    string key = {sweep, " ", channel(write)};
    sweep_points[key] = sweep_points.exists(key) ? sweep_points[key] + 1 : 1;
    if (!sweep_errors.exists(key))
      sweep_errors[key] = 0;
    if (result != "") begin
      errors++;
      sweep_errors[key]++;
      $display("ERROR %s %s %s offset %.1f ps: %s", arrivals, sweep, channel(write), offset_ps, result);
    end
  endfunction

  function automatic void figure(string sweep, logic write, int edges);
    string key = {sweep, " ", channel(write)};
    if (edges < 0)
      return;
    if (!figure_least.exists(key) || edges < figure_least[key])
      figure_least[key] = edges;
    if (!figure_most.exists(key) || edges > figure_most[key])
      figure_most[key] = edges;
  endfunction

  // RECOVERY
  // After the link reset a new access must be forwarded and answered OKAY exactly once.
  task automatic recovery(logic write, logic [11:0] address, output string result);
    int handshake_edge;
    int first_edge;
    clear_records();
    start_access(write, address, handshake_edge);
    @(negedge clk);
    end_access();
    before_edge(handshake_edge + ANSWER_CYCLES + RESPONSE_BOUND + QUIET_CYCLES + 1);
    result = outcome(write, RESP_OKAY, handshake_edge, ANSWER_CYCLES + RESPONSE_BOUND,
                     rdata_for(address[11:2]), first_edge);
    if (result == "" && (forwarded != 1 || forwarded_write != write || forwarded_word != address[11:2]))
      result = $sformatf("forwarded %0d times, last as %s of word %0d", forwarded, channel(forwarded_write),
                         forwarded_word);
  endtask

  function automatic string joined(string result, string recovered);
    if (recovered == "")
      return result;
    return {result == "" ? "SLVERR once" : result, ", then recovery ", recovered};
  endfunction

  // SWEEP POINT
  // waiting: the link reset rises around the third edge after the handshake, with the access forwarded.
  // accept: it rises around the handshake edge itself.
  task automatic sweep_point(string sweep, logic write, real offset_ps, logic [11:0] address);
    int handshake_edge;
    int reset_edge;
    int after_edge;
    int first_edge;
    string result;
    string recovered;
    int forwarded_before;

    repeat (4) @(negedge clk);
    clear_records();
    start_access(write, address, handshake_edge);
    if (sweep == "accept") begin
      reset_edge = handshake_edge;
      #(HALF_PERIOD + offset_ps * 1ps) rst_link = 1'b1;
      @(negedge clk);
      end_access();
    end else begin
      @(negedge clk);
      end_access();
      reset_edge = handshake_edge + WAIT_EDGES;
      before_edge(reset_edge);
      forwarded_before = forwarded;
      #(HALF_PERIOD + offset_ps * 1ps) rst_link = 1'b1;
      @(negedge clk);
    end
    after_edge = offset_ps < 0.0 ? reset_edge : reset_edge + 1;

    release_link(reset_edge + RESET_CYCLES);
    before_edge(after_edge + RESPONSE_BOUND + QUIET_CYCLES + 1);

    result = outcome(write, RESP_SLVERR, after_edge, RESPONSE_BOUND, '0, first_edge);
    if (result == "" && sweep == "waiting" && forwarded_before != 1)
      result = $sformatf("forwarded %0d times before the reset", forwarded_before);
    if (first_edge >= 0)
      figure(sweep, write, first_edge - (sweep == "accept" ? handshake_edge : after_edge));

    recovery(write, address ^ 12'h004, recovered);
    record(sweep, write, offset_ps, joined(result, recovered));
  endtask

  // REFUSED ACCESS
  // The link reset has been high for several cycles when the access arrives.
  task automatic refused(logic write, logic [11:0] address);
    int handshake_edge;
    int first_edge;
    string result;
    string recovered;

    repeat (4) @(negedge clk);
    clear_records();
    rst_link = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    start_access(write, address, handshake_edge);
    @(negedge clk);
    end_access();
    before_edge(handshake_edge + RESPONSE_BOUND + QUIET_CYCLES + 1);

    result = outcome(write, RESP_SLVERR, handshake_edge, RESPONSE_BOUND, '0, first_edge);
    if (result == "" && forwarded != 0)
      result = "forwarded";
    if (first_edge >= 0)
      figure("refused", write, first_edge - handshake_edge);

    release_link(edge_count + 1);
    repeat (RESET_CYCLES + CORE_READY_CYCLES + 4) @(negedge clk);
    recovery(write, address ^ 12'h004, recovered);
    record("refused", write, 0.0, joined(result, recovered));
  endtask

  // RUN
  initial begin : run
    int point;

    if (!$value$plusargs("arrivals=%s", arrivals))
      arrivals = "zero";

    fork
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        bench_fault($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
      end
    join_none

    // Power-up link reset, which also clears the AXI4-Lite state, since rst stays low.
    repeat (8) @(negedge clk);
    release_link(edge_count + 1);
    repeat (CORE_READY_CYCLES + 8) @(negedge clk);
    checks_on = 1'b1;

    point = 0;
    foreach (SWEEPS[sweep_index])
      for (int write = 1; write >= 0; write--)
        for (int step = 0; FIRST_OFFSET_PS + step <= LAST_OFFSET_PS; step++) begin
          sweep_point(SWEEPS[sweep_index], write[0], FIRST_OFFSET_PS + step, 12'(16 + 4 * (point % 64)));
          point++;
        end

    refused(1'b1, 12'h040);
    refused(1'b0, 12'h044);

    // RESULTS
    foreach (sweep_points[key])
      $display("SWEEP %s %s: %0d %s, %0d errors", arrivals, key, sweep_points[key],
               sweep_points[key] == 1 ? "point" : "points", sweep_errors[key]);
    foreach (figure_least[key])
      $display("FIGURE %s %s: %0d to %0d edges from the %s to the first edge that samples %s high", arrivals, key,
               figure_least[key], figure_most[key],
               key.substr(0, 6) == "waiting" ? "first edge after rst_link rises" : "handshake edge",
               key.substr(key.len() - 5, key.len() - 1) == "write" ? "BVALID" : "RVALID");
    $display("ERRORS %s: %0d", arrivals, errors);

    if (errors > 0) begin
      $error("%0d points failed", errors);
      $display("BENCH FAIL %s: %0d errors", arrivals, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
