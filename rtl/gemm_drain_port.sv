module gemm_drain_port
  import gemm_pkg::*;
(
  input  logic                        clk,
  input  logic                        drain_return,
  input  logic                        drain_return_set,
  input  logic [LANES-1:0]            lane_en,
  input  logic [1:0][LANES-1:0][31:0] set_data,
  output logic [32*LANES-1:0]         drain_data
);

  // disabled lanes return +0.0, and the port is zero between returns
  logic [32*LANES-1:0] column;

  for (genvar l = 0; l < LANES; l++) begin : lanes
    logic [31:0] value;

    assign value = drain_return_set ? set_data[1][l] : set_data[0][l];
    assign column[32*l +: 32] = lane_en[l] ? value : 32'd0;
  end

  always_ff @(posedge clk) begin
    drain_data <= drain_return ? column : '0;
  end

endmodule
