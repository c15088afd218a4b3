// Pipelined FP32 adder with round to nearest even.
module cmb_fp_add (
  input  logic        clk,
  input  logic [31:0] in_first,
  input  logic [31:0] in_second,
  output logic [31:0] out_sum
);

  // OPERAND FIELDS
  logic        first_sign;
  logic [7:0]  first_exponent;
  logic [22:0] first_fraction;
  logic        second_sign;
  logic [7:0]  second_exponent;
  logic [22:0] second_fraction;

  assign first_sign = in_first[31];
  assign first_exponent = in_first[30:23];
  assign first_fraction = in_first[22:0];
  assign second_sign = in_second[31];
  assign second_exponent = in_second[30:23];
  assign second_fraction = in_second[22:0];

  // OPERAND CLASSES
  logic        first_zero;
  logic        first_inf;
  logic        first_nan;
  logic        second_zero;
  logic        second_inf;
  logic        second_nan;
  logic [23:0] first_significand;
  logic [23:0] second_significand;

  // Subnormal operands count as zero and enter the datapath with a zero significand.
  always_comb begin
    first_zero = (first_exponent == 8'd0);
    first_inf = (first_exponent == 8'hFF) && (first_fraction == 23'd0);
    first_nan = (first_exponent == 8'hFF) && (first_fraction != 23'd0);
    second_zero = (second_exponent == 8'd0);
    second_inf = (second_exponent == 8'hFF) && (second_fraction == 23'd0);
    second_nan = (second_exponent == 8'hFF) && (second_fraction != 23'd0);
    first_significand = first_zero ? 24'd0 : {1'b1, first_fraction};
    second_significand = second_zero ? 24'd0 : {1'b1, second_fraction};
  end

  // STAGE 1: ALIGNMENT
  logic [8:0]  first_minus_second;
  logic [7:0]  second_minus_first;
  logic        first_smaller;
  logic        exponents_equal;
  logic        swap;
  logic [7:0]  distance;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [23:0] lost_mask;
  logic [26:0] shifted;
  logic        lost;
  logic [26:0] aligned;
  logic [26:0] large_operand;
  logic [26:0] small_operand;
  logic        sign;
  logic        exact_zero;

  // Operands are ordered by exponent for the shift and by fraction only when exponents are
  // equal, because the shift is then zero and the late swap stays off the shifter path.
  always_comb begin
    first_minus_second = {1'b0, first_exponent} - {1'b0, second_exponent};
    second_minus_first = second_exponent - first_exponent;
    first_smaller = first_minus_second[8];
    exponents_equal = (first_exponent == second_exponent);
    swap = exponents_equal && (first_fraction < second_fraction);
    distance = first_smaller ? second_minus_first : first_minus_second[7:0];
    large_exponent = first_smaller ? second_exponent : first_exponent;
    large_significand = first_smaller ? second_significand : first_significand;
    small_significand = first_smaller ? first_significand : second_significand;

    // alignment shift with sticky bit
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      lost_mask[bit_index] = ({24'd0, distance} > 32'(bit_index + 3));
    end
    shifted = {small_significand, 3'd0} >> distance[4:0];
    lost = |(small_significand & lost_mask);
    if (distance[7:5] != 3'd0) begin
      aligned = {26'd0, lost};
    end else begin
      aligned = {shifted[26:1], shifted[0] || lost};
    end

    // an exact zero needs equal exponents, so it is found here rather than after the adder
    exact_zero = exponents_equal && (first_significand == second_significand)
                 && ((first_sign != second_sign) || first_zero);

    if (swap) begin
      large_operand = {second_significand, 3'd0};
      small_operand = {first_significand, 3'd0};
      sign = second_sign;
    end else begin
      large_operand = {large_significand, 3'd0};
      small_operand = aligned;
      sign = first_smaller ? second_sign : first_sign;
    end
  end

  logic [26:0] stage1_large;
  logic [26:0] stage1_small;
  logic        stage1_subtract;
  logic [7:0]  stage1_exponent;
  logic        stage1_sign;
  logic        stage1_zero_sign;
  logic        stage1_total_zero;
  logic        stage1_nan;
  logic        stage1_inf;
  logic        stage1_inf_sign;

  always_ff @(posedge clk) begin
    stage1_large <= large_operand;
    stage1_small <= small_operand;
    stage1_subtract <= first_sign ^ second_sign;
    stage1_exponent <= large_exponent;
    stage1_sign <= sign;
    stage1_zero_sign <= first_sign && second_sign;
    stage1_total_zero <= exact_zero;
    stage1_nan <= first_nan || second_nan || (first_inf && second_inf && (first_sign != second_sign));
    stage1_inf <= first_inf || second_inf;
    stage1_inf_sign <= first_inf ? first_sign : second_sign;
  end

  // STAGE 2: ADDITION AND LEADING ZEROS
  logic [27:0] total;
  logic [4:0]  leading_zeros;

  always_comb begin
    if (stage1_subtract) begin
      total = {1'b0, stage1_large} - {1'b0, stage1_small};
    end else begin
      total = {1'b0, stage1_large} + {1'b0, stage1_small};
    end
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (total[bit_index]) begin
        leading_zeros = 5'(27 - bit_index);
      end
    end
  end

  logic [27:0] stage2_total;
  logic [4:0]  stage2_leading_zeros;
  logic        stage2_total_zero;
  logic [7:0]  stage2_exponent;
  logic        stage2_sign;
  logic        stage2_zero_sign;
  logic        stage2_nan;
  logic        stage2_inf;
  logic        stage2_inf_sign;

  always_ff @(posedge clk) begin
    stage2_total <= total;
    stage2_leading_zeros <= leading_zeros;
    stage2_total_zero <= stage1_total_zero;
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_zero_sign <= stage1_zero_sign;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_inf_sign <= stage1_inf_sign;
  end

  // STAGE 3: NORMALIZATION AND ROUNDING
  logic [23:0] rounded [3];
  logic [9:0]  rounded_exponent [3];
  logic [22:0] shifted_mantissa;
  logic [9:0]  shifted_exponent;
  logic [22:0] mantissa;
  logic [9:0]  exponent;
  logic        overflow;
  logic        underflow;
  logic [31:0] result;

  // Only totals with at most two leading zeros carry bits below the significand, so those three
  // cases are rounded side by side. A longer count comes from cancellation and is exact.
  // The exponent is unbounded while rounding, so a result that rounds below 2^-126 is flushed afterwards.
  always_comb begin
    for (int count = 0; count < 3; count++) begin
      logic [22:0] kept;
      logic        guard;
      logic        sticky;
      logic        round_up;
      kept = stage2_total[26-count -: 23];
      guard = stage2_total[3-count];
      sticky = ((stage2_total[2:0] & (3'b111 >> count)) != 3'd0);
      round_up = guard && (sticky || kept[0]);
      rounded[count] = {1'b0, kept} + {23'd0, round_up};
      rounded_exponent[count] = {2'b00, stage2_exponent} + 10'(1 - count) + {9'd0, rounded[count][23]};
    end
    shifted_mantissa = 23'((stage2_total << stage2_leading_zeros) >> 4);
    shifted_exponent = {2'b00, stage2_exponent} + 10'd1 - {5'd0, stage2_leading_zeros};

    case (stage2_leading_zeros)
      5'd0: begin
        mantissa = rounded[0][22:0];
        exponent = rounded_exponent[0];
      end
      5'd1: begin
        mantissa = rounded[1][22:0];
        exponent = rounded_exponent[1];
      end
      5'd2: begin
        mantissa = rounded[2][22:0];
        exponent = rounded_exponent[2];
      end
      default: begin
        mantissa = shifted_mantissa;
        exponent = shifted_exponent;
      end
    endcase

    overflow = !exponent[9] && (exponent[8:0] >= 9'd255);
    underflow = exponent[9] || (exponent == 10'd0);
    if (stage2_nan) begin
      result = 32'h7FC00000;
    end else if (stage2_inf) begin
      result = {stage2_inf_sign, 8'hFF, 23'd0};
    end else if (stage2_total_zero) begin
      result = {stage2_zero_sign, 31'd0};
    end else if (overflow) begin
      result = {stage2_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {stage2_sign, 31'd0};
    end else begin
      result = {stage2_sign, exponent[7:0], mantissa};
    end
  end

  always_ff @(posedge clk) begin
    out_sum <= result;
  end

endmodule
