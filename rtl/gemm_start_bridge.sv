module gemm_start_bridge (
  input  logic clk,
  input  logic rst,
  input  logic in_reset,
  input  logic start_req,
  input  logic room,
  output logic start_ack,
  output logic start_taken,
  output logic push,
  output logic [1:0] accepted
);

  logic request;
  logic seen_low;
  logic answer;

  gemm_sync u_request_sync (
    .clk (clk),
    .d   (start_req),
    .q   (request)
  );

  // A request is looked at only once the stretched in-reset status has
  // ended, since the register block drops any request that it raised before
  // it saw the reset. A request still high from before that must be seen low
  // first, so an aborted start never runs.
  assign answer = request && seen_low && !start_ack;

  // every request is answered at once, taken or refused, so none waits for a slot
  assign push = answer && room;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_low <= 1'b0;
      start_ack <= 1'b0;
      accepted <= '0;
    end else begin
      if (!request && !in_reset) begin
        seen_low <= 1'b1;
      end
      if (answer) begin
        start_ack <= 1'b1;
      end else if (!request) begin
        start_ack <= 1'b0;
      end
      if (push) begin
        accepted <= accepted + 1'b1;
      end
    end
  end

  // The answer is held through a core reset, because the register block can
  // still see the acknowledge for two clk_reg edges after the reset has
  // cleared it, and must then read the job as taken.
  always_ff @(posedge clk) begin
    if (!rst && answer) begin
      start_taken <= room;
    end
  end

endmodule
