module gemm_sram_tp128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_q;
  logic        read_q;
  logic [6:0]  write_address_q;
  logic [6:0]  read_address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_data;

  // a request is registered here, the macro acts on the next edge and
  // read_data is registered one edge after that
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      write_q <= write;
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    read_address_q <= read_address;
    write_data_q <= write_data;
    read_data <= macro_data;
  end

  // whole-word writes, so the mask pins follow the write flop
  fakeregfile_128x64 macro (
    .wclk      (clk),
    .wen_in    (write_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{write_q}}),
    .rclk      (clk),
    .ren_in    (read_q),
    .raddr_in  (read_address_q),
    .rdata_out (macro_data)
  );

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

  // the macro leaves a read of the address being written undefined
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(read && write && read_address == write_address));
    end
  end

endmodule
