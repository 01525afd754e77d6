module gemm_lane (
  input  logic        clk,
  input  logic        wfmt,
  input  logic        afmt,
  input  logic [63:0] weights,
  input  logic [63:0] activations,
  output logic [31:0] dot
);

  // lane copy of the broadcast weights
  logic [63:0] weight_q;

  always_ff @(posedge clk) begin
    weight_q <= weights;
  end

  // decode and products
  logic [7:0]      w_sign;
  logic [7:0]      a_sign;
  logic [7:0][3:0] w_significand;
  logic [7:0][3:0] a_significand;
  logic [7:0][4:0] w_exponent;
  logic [7:0][4:0] a_exponent;
  logic [7:0]      w_nan;
  logic [7:0]      a_nan;
  logic [7:0]      w_inf;
  logic [7:0]      a_inf;
  logic [7:0]      product_nan;
  logic [7:0]      product_inf;
  logic [7:0][7:0] product;
  logic [7:0][5:0] product_exponent;

  for (genvar j = 0; j < 8; j++) begin : decode
    gemm_fp8_decode weight_decode (
      .fmt         (wfmt),
      .code        (weight_q[8*j +: 8]),
      .sign        (w_sign[j]),
      .significand (w_significand[j]),
      .exponent    (w_exponent[j]),
      .nan         (w_nan[j]),
      .inf         (w_inf[j])
    );

    gemm_fp8_decode activation_decode (
      .fmt         (afmt),
      .code        (activations[8*j +: 8]),
      .sign        (a_sign[j]),
      .significand (a_significand[j]),
      .exponent    (a_exponent[j]),
      .nan         (a_nan[j]),
      .inf         (a_inf[j])
    );

    assign product[j] = a_significand[j] * w_significand[j];
    assign product_exponent[j] = (product[j] == 8'd0) ? 6'd0 : a_exponent[j] + w_exponent[j];

    // inf x 0 is the only way two non-NaN operands give NaN
    assign product_nan[j] = a_nan[j] | w_nan[j] | (a_inf[j] & (w_significand[j] == 4'd0))
                          | (w_inf[j] & (a_significand[j] == 4'd0));
    assign product_inf[j] = (a_inf[j] | w_inf[j]) & ~product_nan[j];
  end

  logic [7:0][7:0] s1_product;
  logic [7:0][5:0] s1_exponent;
  logic [7:0]      s1_sign;
  logic            s1_nan;
  logic            s1_positive_inf;
  logic            s1_negative_inf;

  always_ff @(posedge clk) begin
    s1_product <= product;
    s1_exponent <= product_exponent;
    s1_sign <= a_sign ^ w_sign;
    s1_nan <= |product_nan;
    s1_positive_inf <= |(product_inf & ~(a_sign ^ w_sign));
    s1_negative_inf <= |(product_inf & (a_sign ^ w_sign));
  end

  // maximum exponent, first two levels
  logic [3:0][5:0] pair_max;
  logic [1:0][5:0] quad_max;

  for (genvar i = 0; i < 4; i++) begin : pairs
    assign pair_max[i] = (s1_exponent[2*i] > s1_exponent[2*i+1]) ? s1_exponent[2*i] : s1_exponent[2*i+1];
  end

  for (genvar i = 0; i < 2; i++) begin : quads
    assign quad_max[i] = (pair_max[2*i] > pair_max[2*i+1]) ? pair_max[2*i] : pair_max[2*i+1];
  end

  logic [7:0][7:0] s2_product;
  logic [7:0][5:0] s2_exponent;
  logic [1:0][5:0] s2_quad_max;
  logic [7:0]      s2_sign;
  logic            s2_nan;
  logic            s2_positive_inf;
  logic            s2_negative_inf;

  always_ff @(posedge clk) begin
    s2_product <= s1_product;
    s2_exponent <= s1_exponent;
    s2_quad_max <= quad_max;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_positive_inf <= s1_positive_inf;
    s2_negative_inf <= s1_negative_inf;
  end

  // window top and alignment distances
  logic [5:0]      window_top;
  logic [7:0][5:0] distance;
  logic [7:0][4:0] shift;

  assign window_top = (s2_quad_max[0] > s2_quad_max[1]) ? s2_quad_max[0] : s2_quad_max[1];

  // distances of 24 and more leave nothing in the window, 31 is as good as any
  for (genvar j = 0; j < 8; j++) begin : distances
    assign distance[j] = window_top - s2_exponent[j];
    assign shift[j] = distance[j][5] ? 5'd31 : distance[j][4:0];
  end

  logic [7:0][7:0] s3_product;
  logic [7:0][4:0] s3_shift;
  logic [5:0]      s3_window_top;
  logic [7:0]      s3_sign;
  logic            s3_nan;
  logic            s3_positive_inf;
  logic            s3_negative_inf;

  always_ff @(posedge clk) begin
    s3_product <= s2_product;
    s3_shift <= shift;
    s3_window_top <= window_top;
    s3_sign <= s2_sign;
    s3_nan <= s2_nan;
    s3_positive_inf <= s2_positive_inf;
    s3_negative_inf <= s2_negative_inf;
  end

  // alignment with truncation, ones' complement of negative terms
  logic [7:0][23:0] aligned;
  logic [7:0][23:0] term;

  for (genvar j = 0; j < 8; j++) begin : align
    assign aligned[j] = {s3_product[j], 16'd0} >> s3_shift[j];
    assign term[j] = aligned[j] ^ {24{s3_sign[j]}};
  end

  logic [7:0][23:0] s4_term;
  logic [7:0]       s4_sign;
  logic [5:0]       s4_window_top;
  logic             s4_nan;
  logic             s4_positive_inf;
  logic             s4_negative_inf;

  always_ff @(posedge clk) begin
    s4_term <= term;
    s4_sign <= s3_sign;
    s4_window_top <= s3_window_top;
    s4_nan <= s3_nan;
    s4_positive_inf <= s3_positive_inf;
    s4_negative_inf <= s3_negative_inf;
  end

  // carry-save reduction of eight signed terms
  // the sign bits complete the two's complement of the negative terms
  logic [8:0][27:0] operand;
  logic [3:0]       sign_count;
  logic [2:0][27:0] sum_1;
  logic [2:0][27:0] carry_1;
  logic [1:0][27:0] sum_2;
  logic [1:0][27:0] carry_2;
  logic [27:0]      sum_3;
  logic [27:0]      carry_3;
  logic [27:0]      sum_4;
  logic [27:0]      carry_4;

  for (genvar j = 0; j < 8; j++) begin : operands
    assign operand[j] = {{4{s4_sign[j]}}, s4_term[j]};
  end

  assign sign_count = {3'd0, s4_sign[0]} + {3'd0, s4_sign[1]} + {3'd0, s4_sign[2]} + {3'd0, s4_sign[3]}
                    + {3'd0, s4_sign[4]} + {3'd0, s4_sign[5]} + {3'd0, s4_sign[6]} + {3'd0, s4_sign[7]};
  assign operand[8] = {24'd0, sign_count};

  for (genvar i = 0; i < 3; i++) begin : level_1
    gemm_carry_save #(.WIDTH(28)) compress (
      .x     (operand[3*i]),
      .y     (operand[3*i+1]),
      .z     (operand[3*i+2]),
      .sum   (sum_1[i]),
      .carry (carry_1[i])
    );
  end

  gemm_carry_save #(.WIDTH(28)) level_2a (
    .x     (sum_1[0]),
    .y     (carry_1[0]),
    .z     (sum_1[1]),
    .sum   (sum_2[0]),
    .carry (carry_2[0])
  );

  gemm_carry_save #(.WIDTH(28)) level_2b (
    .x     (carry_1[1]),
    .y     (sum_1[2]),
    .z     (carry_1[2]),
    .sum   (sum_2[1]),
    .carry (carry_2[1])
  );

  gemm_carry_save #(.WIDTH(28)) level_3 (
    .x     (sum_2[0]),
    .y     (carry_2[0]),
    .z     (sum_2[1]),
    .sum   (sum_3),
    .carry (carry_3)
  );

  gemm_carry_save #(.WIDTH(28)) level_4 (
    .x     (sum_3),
    .y     (carry_3),
    .z     (carry_2[1]),
    .sum   (sum_4),
    .carry (carry_4)
  );

  logic [27:0] s5_sum;
  logic [27:0] s5_carry;
  logic [5:0]  s5_window_top;
  logic        s5_nan;
  logic        s5_positive_inf;
  logic        s5_negative_inf;

  always_ff @(posedge clk) begin
    s5_sum <= sum_4;
    s5_carry <= carry_4;
    s5_window_top <= s4_window_top;
    s5_nan <= s4_nan;
    s5_positive_inf <= s4_positive_inf;
    s5_negative_inf <= s4_negative_inf;
  end

  // exact sum
  logic [27:0] s6_total;
  logic [5:0]  s6_window_top;
  logic        s6_nan;
  logic        s6_positive_inf;
  logic        s6_negative_inf;

  always_ff @(posedge clk) begin
    s6_total <= s5_sum + s5_carry;
    s6_window_top <= s5_window_top;
    s6_nan <= s5_nan;
    s6_positive_inf <= s5_positive_inf;
    s6_negative_inf <= s5_negative_inf;
  end

  // sign, magnitude and leading zeros
  // |S| < 2^27, so the magnitude needs 27 bits
  logic [26:0] magnitude;
  logic [26:0] negated;
  logic [4:0]  leading_zeros;
  logic        magnitude_zero;

  assign negated = -s6_total[26:0];
  assign magnitude = s6_total[27] ? negated : s6_total[26:0];

  gemm_leading_zeros magnitude_zeros (
    .value ({magnitude, 5'd0}),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  logic [25:0] s7_magnitude;
  logic [4:0]  s7_leading_zeros;
  logic        s7_zero;
  logic        s7_sign;
  logic [5:0]  s7_window_top;
  logic        s7_nan;
  logic        s7_positive_inf;
  logic        s7_negative_inf;

  always_ff @(posedge clk) begin
    s7_magnitude <= magnitude[25:0];
    s7_leading_zeros <= leading_zeros;
    s7_zero <= magnitude_zero;
    s7_sign <= s6_total[27];
    s7_window_top <= s6_window_top;
    s7_nan <= s6_nan;
    s7_positive_inf <= s6_positive_inf;
    s7_negative_inf <= s6_negative_inf;
  end

  // normalise, the biased exponent being window top + 77 + (26 - leading zeros)
  logic [25:0] s8_normal;
  logic [7:0]  s8_exponent;
  logic        s8_zero;
  logic        s8_sign;
  logic        s8_nan;
  logic        s8_positive_inf;
  logic        s8_negative_inf;

  always_ff @(posedge clk) begin
    s8_normal <= s7_magnitude << s7_leading_zeros;
    s8_exponent <= {2'd0, s7_window_top} + 8'd103 - {3'd0, s7_leading_zeros};
    s8_zero <= s7_zero;
    s8_sign <= s7_sign;
    s8_nan <= s7_nan;
    s8_positive_inf <= s7_positive_inf;
    s8_negative_inf <= s7_negative_inf;
  end

  // round to nearest even and pack
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent;
  logic [31:0] packed_result;

  assign round_up = s8_normal[2] & (s8_normal[3] | s8_normal[1] | s8_normal[0]);
  assign rounded = {1'b0, s8_normal[25:3]} + {23'd0, round_up};
  assign exponent = s8_exponent + {7'd0, rounded[23]};

  assign packed_result = (s8_nan || (s8_positive_inf && s8_negative_inf)) ? 32'h7FC0_0000
                       : s8_positive_inf ? 32'h7F80_0000
                       : s8_negative_inf ? 32'hFF80_0000
                       : s8_zero ? 32'h0000_0000
                       : {s8_sign, exponent, rounded[22:0]};

  always_ff @(posedge clk) begin
    dot <= packed_result;
  end

endmodule
