`timescale 1ns/1ps

module prairie_cmb_tb;
  localparam int LANES = 4;
  `include "tb/cmb_tb_body.svh"

  prairie_cmb dut (.*);
endmodule
