module gemm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;

  // reset is not asserted asynchronously because the scan flops have no
  // reset pin, so the raw reset must be held for at least 16 cycles of clk
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    rst <= meta;
  end

endmodule
