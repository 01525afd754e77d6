module gemm_sram_sp256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_data;

  // a request is registered here, the macro acts on the next edge and
  // read_data is registered one edge after that
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= read | write;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
    read_data <= macro_data;
  end

  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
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

  // the loader and the reader must never meet on this single port
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(read && write));
    end
  end

endmodule
