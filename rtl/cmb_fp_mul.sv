// Pipelined BF16 by FP32 multiplier with an FP32 result rounded to nearest even.
module cmb_fp_mul (
  input  logic        clk,
  input  logic [15:0] in_value,
  input  logic [31:0] in_weight,
  output logic [31:0] out_product
);

  // OPERAND FIELDS
  logic        value_sign;
  logic [7:0]  value_exponent;
  logic [6:0]  value_fraction;
  logic        weight_sign;
  logic [7:0]  weight_exponent;
  logic [22:0] weight_fraction;

  assign value_sign = in_value[15];
  assign value_exponent = in_value[14:7];
  assign value_fraction = in_value[6:0];
  assign weight_sign = in_weight[31];
  assign weight_exponent = in_weight[30:23];
  assign weight_fraction = in_weight[22:0];

  // OPERAND CLASSES
  logic value_zero;
  logic value_inf;
  logic value_nan;
  logic weight_zero;
  logic weight_inf;
  logic weight_nan;

  // Subnormal operands count as zero.
  always_comb begin
    value_zero = (value_exponent == 8'd0);
    value_inf = (value_exponent == 8'hFF) && (value_fraction == 7'd0);
    value_nan = (value_exponent == 8'hFF) && (value_fraction != 7'd0);
    weight_zero = (weight_exponent == 8'd0);
    weight_inf = (weight_exponent == 8'hFF) && (weight_fraction == 23'd0);
    weight_nan = (weight_exponent == 8'hFF) && (weight_fraction != 23'd0);
  end

  // STAGE 1: CARRY-SAVE PRODUCT
  logic [7:0]  value_significand;
  logic [23:0] weight_significand;
  logic [31:0] rows [8];
  logic [31:0] sum_a;
  logic [31:0] carry_a;
  logic [31:0] sum_b;
  logic [31:0] carry_b;
  logic [31:0] sum_c;
  logic [31:0] carry_c;
  logic [31:0] sum_d;
  logic [31:0] carry_d;
  logic [31:0] sum_e;
  logic [31:0] carry_e;
  logic [31:0] sum_f;
  logic [31:5] carry_f;
  logic [9:0]  exponent_sum;

  // Eight rows are reduced to two by four levels of full adders, and the carry-propagate add
  // waits for stage 2. The five low carry bits are always zero and are not stored.
  always_comb begin
    value_significand = {1'b1, value_fraction};
    weight_significand = {1'b1, weight_fraction};
    for (int row = 0; row < 8; row++) begin
      rows[row] = value_significand[row] ? ({8'd0, weight_significand} << row) : 32'd0;
    end

    sum_a = rows[0] ^ rows[1] ^ rows[2];
    carry_a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum_b = rows[3] ^ rows[4] ^ rows[5];
    carry_b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;

    sum_c = sum_a ^ carry_a ^ sum_b;
    carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    sum_d = carry_b ^ rows[6] ^ rows[7];
    carry_d = ((carry_b & rows[6]) | (carry_b & rows[7]) | (rows[6] & rows[7])) << 1;

    sum_e = sum_c ^ carry_c ^ sum_d;
    carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;

    sum_f = sum_e ^ carry_e ^ carry_d;
    carry_f = 27'(((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) >> 4);

    exponent_sum = {2'b00, value_exponent} + {2'b00, weight_exponent} - 10'd127;
  end

  logic [31:0] stage1_sum;
  logic [31:5] stage1_carry;
  logic [9:0]  stage1_exponent;
  logic        stage1_sign;
  logic        stage1_nan;
  logic        stage1_inf;
  logic        stage1_zero;

  always_ff @(posedge clk) begin
    stage1_sum <= sum_f;
    stage1_carry <= carry_f;
    stage1_exponent <= exponent_sum;
    stage1_sign <= value_sign ^ weight_sign;
    stage1_nan <= value_nan || weight_nan || (value_inf && weight_zero) || (weight_inf && value_zero);
    stage1_inf <= value_inf || weight_inf;
    stage1_zero <= value_zero || weight_zero;
  end

  // STAGE 2: PRODUCT
  logic [31:0] product;

  always_comb begin
    product = stage1_sum + {stage1_carry, 5'd0};
  end

  logic [31:7] stage2_product;
  logic        stage2_low_guard;
  logic        stage2_low_sticky;
  logic [9:0]  stage2_exponent;
  logic        stage2_sign;
  logic        stage2_nan;
  logic        stage2_inf;
  logic        stage2_zero;

  always_ff @(posedge clk) begin
    stage2_product <= product[31:7];
    stage2_low_guard <= product[6];
    stage2_low_sticky <= (product[5:0] != 6'd0);
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_zero <= stage1_zero;
  end

  // STAGE 3: NORMALIZATION, ROUNDING AND RESULT
  logic        high_round_up;
  logic        low_round_up;
  logic [23:0] high_rounded;
  logic [23:0] low_rounded;
  logic [22:0] mantissa;
  logic [9:0]  rounded_exponent;
  logic        overflow;
  logic        underflow;
  logic [31:0] result;

  // Both normalizations are rounded side by side and the product's top bit picks one. The hidden
  // bit is always set, so a carry out of the fraction moves the exponent and leaves a zero fraction.
  // The exponent is unbounded while rounding, so a result that rounds below 2^-126 is flushed afterwards.
  always_comb begin
    high_round_up = stage2_product[7] && (stage2_low_guard || stage2_low_sticky || stage2_product[8]);
    low_round_up = stage2_low_guard && (stage2_low_sticky || stage2_product[7]);
    high_rounded = {1'b0, stage2_product[30:8]} + {23'd0, high_round_up};
    low_rounded = {1'b0, stage2_product[29:7]} + {23'd0, low_round_up};
    if (stage2_product[31]) begin
      mantissa = high_rounded[22:0];
      rounded_exponent = stage2_exponent + 10'd1 + {9'd0, high_rounded[23]};
    end else begin
      mantissa = low_rounded[22:0];
      rounded_exponent = stage2_exponent + {9'd0, low_rounded[23]};
    end
    overflow = !rounded_exponent[9] && (rounded_exponent[8:0] >= 9'd255);
    underflow = rounded_exponent[9] || (rounded_exponent == 10'd0);
    if (stage2_nan) begin
      result = 32'h7FC00000;
    end else if (stage2_zero) begin
      result = {stage2_sign, 31'd0};
    end else if (stage2_inf || overflow) begin
      result = {stage2_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {stage2_sign, 31'd0};
    end else begin
      result = {stage2_sign, rounded_exponent[7:0], mantissa};
    end
  end

  always_ff @(posedge clk) begin
    out_product <= result;
  end

endmodule
