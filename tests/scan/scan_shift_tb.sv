`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 17;
  localparam int CORE_CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 256;
  localparam real HALF_PERIOD = 2.5;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int cycles;
  int flops;
  int stitched;
  int lengths [CHAINS];
  int failures;

  // DESIGN IN SHIFT MODE
  prairie_cmb u_dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (1'b1),
    .desc_in_valid  (1'b0),
    .desc_in_tile   (1'b0),
    .desc_in_last   (1'b0),
    .desc_in_row    ('0),
    .desc_in_weight ('0),
    .desc_credit_out(),
    .desc_out_valid (),
    .desc_out_tile  (),
    .desc_out_last  (),
    .desc_out_row   (),
    .desc_out_weight(),
    .desc_credit_in (1'b0),
    .fill_valid     (1'b0),
    .fill_tile      (1'b0),
    .fill_odd       (1'b0),
    .fill_last      (1'b0),
    .fill_addr      ('0),
    .fill_data      ('0),
    .fill_ready     (),
    .s_axi_awaddr   ('0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_wdata    ('0),
    .s_axi_wstrb    ('0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_bresp    (),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_araddr   ('0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .out_valid      (),
    .out_last       (),
    .out_data       (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) s_axi_aclk = ~s_axi_aclk;

  // Both clocks rise together, so one cycle count serves every chain. Outputs are sampled and
  // new inputs driven on the falling edge, half a period away from every capture.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2048;
    if (!$value$plusargs("flops=%d", flops))
      flops = -1;
    if (!$value$plusargs("stitched=%d", stitched))
      stitched = 0;
    if (cycles > MAX_CYCLES)
      $fatal(1, "cycles=%0d is above %0d", cycles, MAX_CYCLES);

    // SHIFT
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        sent[cycle][chain] = $urandom_range(1, 0);
      scan_in = sent[cycle];
    end

    // LENGTH AND POLARITY
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = -1;
      for (int length = 1; length + MARGIN <= cycles && lengths[chain] < 0; length++) begin
        logic flip;
        bit match;
        flip = seen[length][chain] ^ sent[0][chain];
        match = !$isunknown(flip);
        for (int cycle = length; cycle < cycles && match; cycle++)
          match = (seen[cycle][chain] === (sent[cycle - length][chain] ^ flip));
        if (match) begin
          lengths[chain] = length;
          $display("chain %2d  length %4d  %s", chain, length, flip ? "inverted" : "true");
        end
      end
      if (lengths[chain] < 0) begin
        $display("chain %2d  sequence not found at scan_out within %0d cycles", chain, cycles - MARGIN);
        failures++;
      end
    end

    // TOTALS
    begin
      int total;
      int shortest;
      int longest;
      total = 0;
      shortest = MAX_CYCLES;
      longest = 0;
      foreach (lengths[chain]) begin
        total += lengths[chain];
        if (chain < CORE_CHAINS && lengths[chain] < shortest)
          shortest = lengths[chain];
        if (chain < CORE_CHAINS && lengths[chain] > longest)
          longest = lengths[chain];
      end
      $display("scan flops in chains %0d, in netlist %0d with %0d stitched spare flops", total, flops, stitched);
      $display("clk chains from %0d to %0d flops", shortest, longest);
      if (failures == 0 && total != flops) begin
        $display("chain lengths add up to %0d, the netlist has %0d scan flops", total, flops);
        failures++;
      end
      if (failures == 0 && longest - shortest > 2) begin
        $display("clk chains differ by %0d flops, more than 2", longest - shortest);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("scan shift failed");
      $display("SCAN FAIL");
    end
    $finish;
  end
endmodule
