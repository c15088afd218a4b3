`timescale 1ns/1ps

module prairie_cmb_l2_tb;
  localparam int LANES = 2;
  `include "tb/cmb_tb_body.svh"

  prairie_cmb #(.LANES(2)) dut (.*);
endmodule
