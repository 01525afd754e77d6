module gemm_result_gearbox
  import gemm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                return_valid,
  input  logic [32*LANES-1:0] return_data,
  output logic                beat_valid,
  output logic [127:0]        beat_data
);

  // rows of the previous return not yet sent in a beat
  logic [1:0]          carried;
  logic [2:0]          available;
  logic                held_clk;
  logic [32*LANES-1:0] held;
  logic [64*LANES-1:0] window;

  assign available = 3'(carried) + 3'(LANES);
  assign beat_valid = return_valid && available >= 3'd4;

  // the oldest carried row goes in bits 31:0
  assign window = {return_data, held};
  assign beat_data = 128'(window >> (32 * (LANES - 32'(carried))));

  always_ff @(posedge clk) begin
    if (rst) begin
      carried <= '0;
    end else if (return_valid) begin
      carried <= 2'(beat_valid ? available - 3'd4 : available);
    end
  end

  gemm_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (return_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= return_data;
  end

endmodule
