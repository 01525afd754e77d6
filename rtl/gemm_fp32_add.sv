module gemm_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // unpack
  logic [7:0]  a_field;
  logic [7:0]  b_field;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  assign a_field = a[30:23];
  assign b_field = b[30:23];
  assign a_exponent = (a_field == 8'd0) ? 8'd1 : a_field;
  assign b_exponent = (b_field == 8'd0) ? 8'd1 : b_field;
  assign a_significand = {a_field != 8'd0, a[22:0]};
  assign b_significand = {b_field != 8'd0, b[22:0]};
  assign a_nan = (a_field == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b_field == 8'hFF) && (b[22:0] != 23'd0);
  assign a_inf = (a_field == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf = (b_field == 8'hFF) && (b[22:0] == 23'd0);

  // order by magnitude, both distances in parallel with the compare
  logic        swap;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [50:0] shifted;
  logic [26:0] small_aligned;

  assign swap = b[30:0] > a[30:0];
  assign a_minus_b = a_exponent - b_exponent;
  assign b_minus_a = b_exponent - a_exponent;
  assign distance = swap ? b_minus_a : a_minus_b;
  assign shift = (distance > 8'd27) ? 5'd27 : distance[4:0];
  assign large_significand = swap ? b_significand : a_significand;
  assign small_significand = swap ? a_significand : b_significand;

  // guard, round and sticky below the significand
  assign shifted = {small_significand, 27'd0} >> shift;
  assign small_aligned = {shifted[50:25], |shifted[24:0]};

  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_large;
  logic [26:0] s1_small;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_sign <= swap ? b[31] : a[31];
    s1_subtract <= a[31] ^ b[31];
    s1_exponent <= swap ? b_exponent : a_exponent;
    s1_large <= large_significand;
    s1_small <= small_aligned;
    s1_nan <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    s1_inf <= a_inf | b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
  end

  // add or subtract, larger magnitude first so the result is never negative
  logic [27:0] extended_large;
  logic [27:0] extended_small;
  logic [27:0] magnitude;
  logic [4:0]  leading_zeros;
  logic        magnitude_zero;

  assign extended_large = {1'b0, s1_large, 3'd0};
  assign extended_small = {1'b0, s1_small} ^ {28{s1_subtract}};
  assign magnitude = extended_large + extended_small + {27'd0, s1_subtract};

  gemm_leading_zeros magnitude_zeros (
    .value ({magnitude, 4'd0}),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [26:0] s2_magnitude;
  logic [4:0]  s2_leading_zeros;
  logic        s2_zero;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_magnitude <= magnitude[26:0];
    s2_leading_zeros <= leading_zeros;
    s2_zero <= magnitude_zero;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // normalise and round to nearest even
  // there is no underflow or overflow path because accumulator values reach neither
  logic [26:0] normal;
  logic [7:0]  normal_exponent;
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent;

  assign normal = s2_magnitude << s2_leading_zeros;
  assign normal_exponent = s2_exponent + 8'd1 - {3'd0, s2_leading_zeros};
  assign round_up = normal[3] & (normal[4] | (normal[2:0] != 3'd0));
  assign rounded = {1'b0, normal[26:4]} + {23'd0, round_up};
  assign exponent = normal_exponent + {7'd0, rounded[23]};

  // the third stage register is the write-data flop in front of the macro
  assign sum = s2_nan ? 32'h7FC0_0000
             : s2_inf ? {s2_inf_sign, 8'hFF, 23'd0}
             : s2_zero ? 32'h0000_0000
             : {s2_sign, exponent, rounded[22:0]};

endmodule
