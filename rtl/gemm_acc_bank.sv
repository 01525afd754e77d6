module gemm_acc_bank #(
  parameter int PAIR_LANES = 2
) (
  input  logic                        clk,
  input  logic                        bank_clk,
  input  logic                        rst,
  input  logic [PAIR_LANES-1:0]       lane_en,

  input  logic                        read_valid,
  input  logic                        read_set,
  input  logic [6:0]                  read_col,

  input  logic                        drain_valid,
  input  logic                        drain_set,
  input  logic [6:0]                  drain_col,

  input  logic                        add_first,
  input  logic                        add_set,
  input  logic [PAIR_LANES-1:0][31:0] dot,

  input  logic                        write_valid,
  input  logic                        write_set,
  input  logic [6:0]                  write_col,

  output logic [1:0][PAIR_LANES-1:0][31:0] set_data
);

  // lane 2b in bits 31:0, lane 2b+1 in bits 63:32
  logic                        pair_enabled;
  // a one-lane bank reads the whole word but uses only bits 31:0
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0][63:0]            macro_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [PAIR_LANES-1:0][31:0] accumulator;
  logic [PAIR_LANES-1:0][31:0] sum;
  logic [63:0]                 write_word;

  assign pair_enabled = |lane_en;

  for (genvar s = 0; s < 2; s++) begin : set_view
    assign set_data[s] = macro_data[s][32*PAIR_LANES-1:0];
  end

  // chunk 0 adds to +0.0, which gives the dot product unchanged
  assign accumulator = add_first ? '0 : set_data[add_set];

  for (genvar l = 0; l < PAIR_LANES; l++) begin : adder
    gemm_fp32_add fp32_add (
      .clk (bank_clk),
      .a   (accumulator[l]),
      .b   (dot[l]),
      .sum (sum[l])
    );
  end

  // a bank with one lane writes zero to the upper half and never reads it back
  if (PAIR_LANES == 2) begin : pair_word
    assign write_word = sum;
  end else begin : single_word
    assign write_word = {32'd0, sum};
  end

  // set 0 and set 1 macros
  // a drain read and the pass's read-modify-write always fall on different macros
  logic [1:0]      macro_drain;
  logic [1:0]      macro_read;
  logic [1:0]      macro_write;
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
      .write_data    (write_word),
      .read          (macro_read[s]),
      .read_address  (macro_read_col[s]),
      .read_data     (macro_data[s])
    );
  end

  // The checks below start once the reset has been high for eight edges in a row. A gate-level
  // run of the top starts from random flops, and the reset reaches this block a few edges after
  // the pin, so state from before the reset is not judged. The count feeds only the checks,
  // which synthesis leaves out, so it leaves the count out too.
  logic [3:0] reset_edges = 4'd0;
  logic       checks_on;

  always_ff @(posedge clk) begin
    if (reset_edges != 4'd8) begin
      reset_edges <= rst ? reset_edges + 4'd1 : 4'd0;
    end
  end

  assign checks_on = reset_edges == 4'd8;

  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(drain_valid && read_valid && drain_set == read_set));
      assert (!(drain_valid && write_valid && drain_set == write_set));
    end
  end

endmodule
