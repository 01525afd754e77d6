module gemm_acc_bank (
  input  logic        clk,
  input  logic        bank_clk,
  input  logic        rst,
  input  logic [1:0]  lane_en,

  input  logic        read_valid,
  input  logic        read_set,
  input  logic [6:0]  read_col,

  input  logic        drain_valid,
  input  logic        drain_set,
  input  logic [6:0]  drain_col,

  input  logic        add_first,
  input  logic        add_set,
  input  logic [31:0] dot_low,
  input  logic [31:0] dot_high,

  input  logic        write_valid,
  input  logic        write_set,
  input  logic [6:0]  write_col,

  output logic [1:0][63:0] set_data
);

  // lane 2b in bits 31:0, lane 2b+1 in bits 63:32
  logic        pair_enabled;
  logic [63:0] accumulator;
  logic [31:0] sum_low;
  logic [31:0] sum_high;

  assign pair_enabled = |lane_en;

  // chunk 0 adds to +0.0, which gives the dot product unchanged
  assign accumulator = add_first ? 64'd0 : set_data[add_set];

  gemm_fp32_add adder_low (
    .clk (bank_clk),
    .a   (accumulator[31:0]),
    .b   (dot_low),
    .sum (sum_low)
  );

  gemm_fp32_add adder_high (
    .clk (bank_clk),
    .a   (accumulator[63:32]),
    .b   (dot_high),
    .sum (sum_high)
  );

  // set 0 and set 1 macros
  // a drain read and the pass's read-modify-write always fall on different macros
  logic [1:0] macro_drain;
  logic [1:0] macro_read;
  logic [1:0] macro_write;
  logic [1:0][6:0] macro_read_col;

  for (genvar s = 0; s < 2; s++) begin : set_macro
    assign macro_drain[s] = drain_valid & pair_enabled & (drain_set == 1'(s));
    assign macro_read[s] = (read_valid & pair_enabled & (read_set == 1'(s))) | macro_drain[s];
    assign macro_write[s] = write_valid & pair_enabled & (write_set == 1'(s));
    assign macro_read_col[s] = macro_drain[s] ? drain_col : read_col;

    gemm_sram_tp128x64 sram (
      .clk           (clk),
      .rst           (rst),
      .write         (macro_write[s]),
      .write_address (write_col),
      .write_data    ({sum_high, sum_low}),
      .read          (macro_read[s]),
      .read_address  (macro_read_col[s]),
      .read_data     (set_data[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(drain_valid && read_valid && drain_set == read_set));
      assert (!(drain_valid && write_valid && drain_set == write_set));
    end
  end

endmodule
