module gemm_weight_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        read,
  output logic        available,
  output logic [63:0] beat_data
);

  localparam int MACROS = 4;

  logic [8:0]  write_pointer;
  logic [9:0]  stored;
  logic [8:0]  read_pointer;
  logic [1:0]  select_issue;
  logic [1:0]  select_macro;
  logic [1:0]  select_data;
  logic [2:0]  read_pipe;
  logic        read_clk;
  logic [63:0] macro_data [MACROS];

  // write side
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // a word can be read from the cycle after its write request, because the
  // wrapper delays both ports by the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
    end else if (write && !read) begin
      stored <= stored + 1'b1;
    end else if (!write && read) begin
      stored <= stored - 1'b1;
    end
  end

  assign available = stored != '0;

  // read logic, clocked only around a read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], read};
    end
  end

  gemm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read | (|read_pipe) | rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (read) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // macro select follows the read through the wrapper's two register stages
  always_ff @(posedge read_clk) begin
    select_issue <= read_pointer[8:7];
    select_macro <= select_issue;
    select_data <= select_macro;
  end

  // stage 2
  always_ff @(posedge read_clk) begin
    beat_data <= macro_data[select_data];
  end

  for (genvar m = 0; m < MACROS; m++) begin : gen_macro
    gemm_sram_tp128x64 u_sram (
      .clk           (clk),
      .rst           (rst),
      .write         (write && write_pointer[8:7] == 2'(m)),
      .write_address (write_pointer[6:0]),
      .write_data    (write_data),
      .read          (read && read_pointer[8:7] == 2'(m)),
      .read_address  (read_pointer[6:0]),
      .read_data     (macro_data[m])
    );
  end

endmodule
