(* keep_hierarchy *)
module gemm_chain_stage #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] chain_in,
  input  logic [WIDTH-1:0] tile_data,
  output logic [WIDTH-1:0] chain_out
);

  // an idle tile returns zero, so the OR merges the returns
  always_ff @(posedge clk) begin
    chain_out <= chain_in | tile_data;
  end

endmodule
