`timescale 1ns/1ps

module prairie_cmb_power_idle_tb;
  localparam int LANES = 4;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  real clk_period_ns;

  // The core period comes from +period_ns, rounded to whole picoseconds as in the bench.
  initial begin : clock_core
    int period_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.666667;
    period_ps = int'(clk_period_ns * 1000.0);
    low_ps = period_ps / 2;
    forever begin
      #(low_ps / 1000.0) clk = 1'b1;
      #((period_ps - low_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #0.217;
    forever begin
      #0.667 s_axi_aclk = 1'b1;
      #0.666 s_axi_aclk = 1'b0;
    end
  end

  // QUIET INPUTS
  logic desc_in_valid = 1'b0;
  logic desc_in_tile = 1'b0;
  logic desc_in_last = 1'b0;
  logic [27:0] desc_in_row = '0;
  logic [127:0] desc_in_weight = '0;
  logic desc_credit_out;
  logic desc_out_valid;
  logic desc_out_tile;
  logic desc_out_last;
  logic [27:0] desc_out_row;
  logic [127:0] desc_out_weight;
  logic desc_credit_in = 1'b0;
  logic fill_valid = 1'b0;
  logic fill_tile = 1'b0;
  logic fill_odd = 1'b0;
  logic fill_last = 1'b0;
  logic [31:0] fill_addr = '0;
  logic [255:0] fill_data = '0;
  logic [1:0] fill_ready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic out_valid;
  logic out_last;
  logic [16*LANES-1:0] out_data;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  prairie_cmb dut (.*);

  // ACTIVITY WINDOW
  // The window opens well after the credit hold-off, once the instance has settled.
  int window_cycles;
  int settle_cycles;
  int busy_cycles = 0;
  logic window_open = 1'b0;
  string dump_file;

  always @(posedge clk)
    if (window_open && (out_valid !== 1'b0 || desc_out_valid !== 1'b0 || fill_ready !== 2'b11))
      busy_cycles++;

  initial begin : activity
    real opened_ns;
    if (!$value$plusargs("window=%d", window_cycles))
      window_cycles = 2000;
    if (!$value$plusargs("settle=%d", settle_cycles))
      settle_cycles = 300;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "power_idle.vcd";
    fork
      repeat (12) @(negedge s_axi_aclk);
      repeat (40) @(negedge clk);
    join
    s_axi_aresetn = 1'b1;
    rst_n = 1'b1;
    repeat (settle_cycles) @(posedge clk);
    #0.1;
    opened_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(2, dut);
    window_open = 1'b1;
    repeat (window_cycles) @(posedge clk);
    #0.1;
    $display("POWER WINDOW idle %0d clk cycles of %.3f ps from %.1f ns to %.1f ns, %0d cycles with outputs not at rest",
             window_cycles, ($realtime - opened_ns) * 1000.0 / window_cycles, opened_ns, $realtime, busy_cycles);
    if (busy_cycles > 0)
      $display("POWER RUN FAIL: outputs moved or a tile was not free while idle");
    else
      $display("POWER RUN PASS");
    $finish;
  end
endmodule
