// FP32 to BF16 conversion with round to nearest even in one register stage.
module cmb_bf16_round (
  input  logic        clk,
  input  logic [31:0] in_value,
  output logic [15:0] out_value
);

  // ROUNDING
  logic        nan;
  logic        zero;
  logic        round_up;
  logic [14:0] rounded;
  logic [15:0] result;

  // A carry out of the fraction moves into the exponent, and from 254 it gives infinity.
  always_comb begin
    nan = (in_value[30:23] == 8'hFF) && (in_value[22:0] != 23'd0);
    zero = (in_value[30:23] == 8'd0);
    round_up = in_value[15] && ((in_value[14:0] != 15'd0) || in_value[16]);
    rounded = in_value[30:16] + {14'd0, round_up};
    if (nan) begin
      result = 16'h7FC0;
    end else if (zero) begin
      result = {in_value[31], 15'd0};
    end else begin
      result = {in_value[31], rounded};
    end
  end

  always_ff @(posedge clk) begin
    out_value <= result;
  end

endmodule
