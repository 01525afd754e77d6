module gemm_weight_ingress #(
  parameter int DEPTH = 512
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        wt_valid,
  input  logic [63:0] wt_data,
  output logic        wt_ready,
  input  logic        fifo_read,
  output logic        word_valid,
  output logic [63:0] word_data
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                   accept;
  logic [COUNT_WIDTH-1:0] reserved;
  logic [COUNT_WIDTH-1:0] reserved_next;

  assign accept = wt_valid & wt_ready;

  // words held anywhere between this port and the FIFO read
  always_comb begin
    reserved_next = reserved;
    if (accept && !fifo_read) begin
      reserved_next = reserved + 1'b1;
    end else if (!accept && fifo_read) begin
      reserved_next = reserved - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      wt_ready <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      reserved <= reserved_next;
      wt_ready <= reserved_next != COUNT_WIDTH'(DEPTH);
      word_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= wt_data;
  end

endmodule
