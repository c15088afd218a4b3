// Global-step monitors for the multiclock miter, read with the Verilog frontend for $global_clock.
module formal_first (
  output reg first
);

  initial first = 1'b1;

  always @($global_clock) begin
    first <= 1'b0;
  end

endmodule

module formal_reset_hold (
  input            clk,
  input            aclk,
  input            pin_n,
  output reg [5:0] clk_edges,
  output reg [5:0] aclk_edges,
  output           rising
);

  reg clk_last;
  reg aclk_last;
  reg pin_last;

  initial pin_last = 1'b0;
  initial clk_edges = 6'd0;
  initial aclk_edges = 6'd0;

  // EDGES WHILE LOW
  always @($global_clock) begin
    clk_last <= clk;
    aclk_last <= aclk;
    pin_last <= pin_n;
    if (pin_n) begin
      clk_edges <= 6'd0;
      aclk_edges <= 6'd0;
    end else begin
      if (clk && !clk_last && clk_edges != 6'd63) begin
        clk_edges <= clk_edges + 6'd1;
      end
      if (aclk && !aclk_last && aclk_edges != 6'd63) begin
        aclk_edges <= aclk_edges + 6'd1;
      end
    end
  end

  assign rising = pin_n && !pin_last;

endmodule
