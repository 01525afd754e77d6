module gemm_status_bridge #(
  parameter int RESET_STRETCH = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        busy,
  input  logic [8:0]  passes_done,
  input  logic [1:0]  accepted,
  input  logic        status_ack,
  output logic        status_req,
  output logic [11:0] status_word,
  output logic        in_reset
);

  logic       acknowledged;
  logic [4:0] stretch;

  gemm_sync u_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (acknowledged)
  );

  // The word is loaded as the request rises and held until it falls. A reset
  // drops the request before the register block has seen it fall, so the word
  // is also held while the core is in reset, and no new word is offered until
  // the in-reset status has ended.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
    end else if (!status_req && !acknowledged && !in_reset) begin
      status_req <= 1'b1;
    end else if (status_req && acknowledged) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !in_reset && !status_req && !acknowledged) begin
      status_word <= {accepted, passes_done, busy};
    end
  end

  // in-reset status, held long enough for three clk_reg periods
  always_ff @(posedge clk) begin
    if (rst) begin
      stretch <= 5'(RESET_STRETCH);
      in_reset <= 1'b1;
    end else begin
      if (stretch != '0) begin
        stretch <= stretch - 1'b1;
      end
      in_reset <= stretch != '0;
    end
  end

endmodule
