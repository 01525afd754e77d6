module gemm_fp8_decode (
  input  logic       fmt,
  input  logic [7:0] code,
  output logic       sign,
  output logic [3:0] significand,
  output logic [4:0] exponent,
  output logic       nan,
  output logic       inf
);

  logic [3:0] e4m3_field;
  logic [4:0] e5m2_field;
  logic [4:0] e4m3_exponent;
  logic [4:0] e5m2_exponent;

  assign e4m3_field = code[6:3];
  assign e5m2_field = code[6:2];
  assign sign = code[7];

  // the exponent carries an offset of 14, so two of them add up to the
  // product exponent biased by 28
  assign e4m3_exponent = (e4m3_field == 4'd0) ? 5'd8 : {1'b0, e4m3_field} + 5'd7;
  assign e5m2_exponent = (e5m2_field == 5'd0) ? 5'd0 : e5m2_field - 5'd1;

  assign significand = fmt ? {e5m2_field != 5'd0, code[1:0], 1'b0} : {e4m3_field != 4'd0, code[2:0]};
  assign exponent = fmt ? e5m2_exponent : e4m3_exponent;
  assign nan = fmt ? (e5m2_field == 5'h1F) && (code[1:0] != 2'd0) : (e4m3_field == 4'hF) && (code[2:0] == 3'h7);

  // E4M3 has no infinity
  assign inf = fmt && (e5m2_field == 5'h1F) && (code[1:0] == 2'd0);

endmodule
