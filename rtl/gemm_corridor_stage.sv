(* keep_hierarchy *)
module gemm_corridor_stage #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_in,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic                     rst_out,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [DATA_WIDTH-1:0]    data_out
);

  // the stage clears its control bits with the reset it carries, once it has
  // registered it, so no reset net runs the length of the corridor and the
  // reset from the stage before reaches one flop here, like a data bit
  always_ff @(posedge clk) begin
    rst_out <= rst_in;
    if (rst_out) begin
      control_out <= '0;
    end else begin
      control_out <= control_in;
    end
  end

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
