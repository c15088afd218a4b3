`timescale 1ns/1ps

module xprop_tb;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;
  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] TWO = 32'h4000_0000;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  logic          desc_in_valid = 1'b0;
  logic          desc_in_tile = 1'b0;
  logic          desc_in_last = 1'b0;
  logic [27:0]   desc_in_row = '0;
  logic [127:0]  desc_in_weight = '0;
  logic          desc_credit_out;
  logic          desc_out_valid;
  logic          desc_out_tile;
  logic          desc_out_last;
  logic [27:0]   desc_out_row;
  logic [127:0]  desc_out_weight;
  logic          desc_credit_in = 1'b0;
  logic          fill_valid = 1'b0;
  logic          fill_tile = 1'b0;
  logic          fill_odd = 1'b0;
  logic          fill_last = 1'b0;
  logic [31:0]   fill_addr = '0;
  logic [255:0]  fill_data = '0;
  logic [1:0]    fill_ready;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic          out_valid;
  logic          out_last;
  logic [63:0]   out_data;
  logic [16:0]   scan_out;

  bit checking = 1'b0;
  int unknowns = 0;
  int credits = 0;
  int beats = 0;
  int tokens = 0;
  int reads = 0;
  int writes = 0;

  prairie_cmb u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .desc_in_valid  (desc_in_valid),
    .desc_in_tile   (desc_in_tile),
    .desc_in_last   (desc_in_last),
    .desc_in_row    (desc_in_row),
    .desc_in_weight (desc_in_weight),
    .desc_credit_out(desc_credit_out),
    .desc_out_valid (desc_out_valid),
    .desc_out_tile  (desc_out_tile),
    .desc_out_last  (desc_out_last),
    .desc_out_row   (desc_out_row),
    .desc_out_weight(desc_out_weight),
    .desc_credit_in (desc_credit_in),
    .fill_valid     (fill_valid),
    .fill_tile      (fill_tile),
    .fill_odd       (fill_odd),
    .fill_last      (fill_last),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .scan_en        (1'b0),
    .scan_in        (17'b0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  initial forever begin
    #0.333 clk = 1'b1;
    #0.334 clk = 1'b0;
  end

  initial forever begin
    #0.667 s_axi_aclk = 1'b1;
    #0.666 s_axi_aclk = 1'b0;
  end

  // CONTROL OUTPUT MONITORS
  function automatic void report(string domain, string names, logic [7:0] values);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $error("%s outputs unknown at %0.3f ns: %s = %b", domain, $realtime, names, values);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({desc_credit_out, desc_out_valid, fill_ready, out_valid, out_last}))
        report("clk", "desc_credit_out desc_out_valid fill_ready[1:0] out_valid out_last",
               {2'b00, desc_credit_out, desc_out_valid, fill_ready, out_valid, out_last});
      credits += (desc_credit_out === 1'b1);
      beats += (out_valid === 1'b1);
      tokens += (out_valid === 1'b1 && out_last === 1'b1);
    end
  end

  always @(negedge s_axi_aclk) begin
    if (checking) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        report("s_axi_aclk", "awready wready bvalid arready rvalid",
               {3'b000, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid});
      reads += (s_axi_rvalid === 1'b1);
      writes += (s_axi_bvalid === 1'b1);
    end
  end

  // CORE STIMULUS
  task automatic fill_beat(logic tile);
    @(negedge clk);
    fill_valid = 1'b1;
    fill_tile = tile;
    fill_last = 1'b1;
    fill_addr = 32'h0300_0100;
    fill_data = {4{64'h3F80_4000_C000_0000}};
    @(negedge clk);
    fill_valid = 1'b0;
    fill_last = 1'b0;
  endtask

  task automatic descriptor(logic tile, logic [127:0] weight);
    @(negedge clk);
    desc_in_valid = 1'b1;
    desc_in_tile = tile;
    desc_in_last = 1'b1;
    desc_in_row = {7'd3, 7'd2, 7'd1, 7'd0};
    desc_in_weight = weight;
    @(negedge clk);
    desc_in_valid = 1'b0;
  endtask

  task automatic core_traffic();
    repeat (8) @(negedge clk);
    repeat (4) begin
      @(negedge clk);
      desc_credit_in = 1'b1;
      @(negedge clk);
      desc_credit_in = 1'b0;
    end
    fill_beat(1'b0);
    repeat (8) @(negedge clk);
    descriptor(1'b0, {ONE, TWO, ONE, TWO});
    repeat (40) @(negedge clk);
    fill_beat(1'b1);
    repeat (4) @(negedge clk);
    descriptor(1'b1, {TWO, 32'h0, ONE, 32'h0});
  endtask

  // AXI STIMULUS
  // Ready outputs are registered, so a ready seen at a falling edge completes the handshake at
  // the next rising edge.
  task automatic axi_read(logic [11:0] address);
    @(negedge s_axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1)
      @(negedge s_axi_aclk);
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1)
      @(negedge s_axi_aclk);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge s_axi_aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    while (s_axi_awready !== 1'b1)
      @(negedge s_axi_aclk);
    @(negedge s_axi_aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1)
      @(negedge s_axi_aclk);
  endtask

  task automatic axi_traffic();
    repeat (20) @(negedge s_axi_aclk);
    axi_read(12'h000);
    axi_write(12'h004, 32'h1);
    axi_read(12'h008);
  endtask

  // RESETS
  // Both resets are asserted from the start and held for their shortest legal time.
  initial begin
    fork
      begin
        fork
          repeat (4) @(posedge s_axi_aclk);
          repeat (8) @(posedge clk);
        join
        @(negedge s_axi_aclk);
        s_axi_aresetn = 1'b1;
      end
      begin
        fork
          repeat (32) @(posedge clk);
          repeat (4) @(posedge s_axi_aclk);
        join
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    fork
      core_traffic();
      axi_traffic();
    join_none

    repeat (CHECK_CYCLES) @(negedge clk);

    // RESULT
    $display("%0d cycles checked: %0d credits out, %0d result beats, %0d tokens, %0d read and %0d write responses",
             CHECK_CYCLES, credits, beats, tokens, reads, writes);
    if (unknowns > 0)
      $display("%0d samples with an unknown control output", unknowns);
    if (tokens < 2 || credits < 1 || reads < 2 || writes < 1)
      $display("stimulus did not reach every pipeline");
    if (unknowns == 0 && tokens >= 2 && credits >= 1 && reads >= 2 && writes >= 1) begin
      $display("XPROP PASS");
    end else begin
      $error("four-state run failed");
      $display("XPROP FAIL");
    end
    $finish;
  end
endmodule
