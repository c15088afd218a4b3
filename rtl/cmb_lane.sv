// Combine lane that scales four BF16 values by their FP32 weights and sums them.
module cmb_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [63:0]  in_value,
  input  logic [127:0] in_weight,
  output logic         out_valid,
  output logic         out_last,
  output logic [15:0]  out_result
);

  localparam int LATENCY = 10;

  // PRODUCTS
  logic [31:0] product [4];

  // A slot whose weight has a zero exponent field is inactive and must give +0 whatever its value.
  // Only the signs and the value exponent are cleared, which keeps the mask off the significand product.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        active;
    logic [15:0] value;
    logic [31:0] weight;

    always_comb begin
      active = (in_weight[32*slot+23 +: 8] != 8'd0);
      value = in_value[16*slot +: 16];
      weight = in_weight[32*slot +: 32];
      if (!active) begin
        value[15:7] = 9'd0;
        weight[31] = 1'b0;
      end
    end

    cmb_fp_mul u_mul (
      .clk         (clk),
      .in_value    (value),
      .in_weight   (weight),
      .out_product (product[slot])
    );
  end

  // PAIR SUMS
  logic [31:0] low_sum;
  logic [31:0] high_sum;

  cmb_fp_add u_add_low (
    .clk       (clk),
    .in_first  (product[0]),
    .in_second (product[1]),
    .out_sum   (low_sum)
  );

  cmb_fp_add u_add_high (
    .clk       (clk),
    .in_first  (product[2]),
    .in_second (product[3]),
    .out_sum   (high_sum)
  );

  // FINAL SUM
  logic [31:0] total;

  cmb_fp_add u_add_total (
    .clk       (clk),
    .in_first  (low_sum),
    .in_second (high_sum),
    .out_sum   (total)
  );

  // BF16 RESULT
  cmb_bf16_round u_round (
    .clk       (clk),
    .in_value  (total),
    .out_value (out_result)
  );

  // VALID AND LAST
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] last_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
      last_pipe <= {last_pipe[LATENCY-2:0], in_last};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_last = last_pipe[LATENCY-1];

endmodule
