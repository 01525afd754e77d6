module gemm_start_bridge (
  input  logic clk,
  input  logic rst,
  input  logic start_req,
  input  logic room,
  output logic start_ack,
  output logic push,
  output logic [1:0] accepted
);

  logic request;
  logic seen_low;

  gemm_sync u_request_sync (
    .clk (clk),
    .d   (start_req),
    .q   (request)
  );

  // a request still high from before a core reset must be seen low before
  // it is taken, so an aborted start never runs again
  assign push = request && seen_low && !start_ack && room;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_low <= 1'b0;
      start_ack <= 1'b0;
      accepted <= '0;
    end else begin
      if (!request) begin
        seen_low <= 1'b1;
      end
      if (push) begin
        start_ack <= 1'b1;
        accepted <= accepted + 1'b1;
      end else if (!request) begin
        start_ack <= 1'b0;
      end
    end
  end

endmodule
