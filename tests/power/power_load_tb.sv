`timescale 1ns/1ps

module prairie_cmb_power_load_tb;
  localparam int LANES = 4;
  `include "tb/cmb_tb_body.svh"

  prairie_cmb dut (.*);

  // ACTIVITY WINDOW
  // The window opens a few hundred cycles after the first result beat, when fills, reads and
  // lanes all run, and the run ends with the window rather than with the workload.
  int window_cycles;
  int settle_cycles;
  int window_beats = 0;
  logic window_open = 1'b0;
  string dump_file;

  always @(posedge clk)
    if (window_open && out_valid === 1'b1)
      window_beats++;

  initial begin : activity
    real opened_ns;
    if (!$value$plusargs("window=%d", window_cycles))
      window_cycles = 2000;
    if (!$value$plusargs("settle=%d", settle_cycles))
      settle_cycles = 300;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "power_load.vcd";
    wait (words_checked > 0);
    repeat (settle_cycles) @(posedge clk);
    #0.1;
    opened_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(2, dut);
    window_open = 1'b1;
    repeat (window_cycles) @(posedge clk);
    #0.1;
    $display("POWER WINDOW load %0d clk cycles of %.3f ps from %.1f ns to %.1f ns, %0d result beats, %0d tokens done, %0d words checked, %0d errors",
             window_cycles, ($realtime - opened_ns) * 1000.0 / window_cycles, opened_ns, $realtime, window_beats, tokens_done,
             words_checked, errors);
    if (errors > 0 || window_beats < window_cycles / 2)
      $display("POWER RUN FAIL: the workload did not run cleanly through the window (first error: %s)", first_error);
    else
      $display("POWER RUN PASS");
    $finish;
  end
endmodule
