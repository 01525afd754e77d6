module gemm_result_buffer #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             res_valid,
  output logic [WIDTH-1:0] res_data,
  input  logic             res_ready,
  output logic             pop
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   stored;
  logic                     empty;
  logic                     output_free;
  logic                     take_entry;
  logic                     bypass;
  logic                     store;
  logic                     output_load;
  logic                     output_clk;
  logic [WIDTH-1:0]         entry [DEPTH];

  assign pop = res_valid & res_ready;
  assign empty = stored == '0;
  assign output_free = !res_valid || res_ready;
  assign take_entry = output_free && !empty;
  assign bypass = output_free && empty && write;
  assign store = write && !bypass;
  assign output_load = take_entry | bypass;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    gemm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((store && write_pointer == POINTER_WIDTH'(i)) | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign entry[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take_entry) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (store && !take_entry) begin
        stored <= stored + 1'b1;
      end else if (!store && take_entry) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // the drain credits must never let a beat arrive at a full buffer
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(store && !take_entry && stored == (POINTER_WIDTH + 1)'(DEPTH)));
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= output_load;
    end
  end

  gemm_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= take_entry ? entry[read_pointer] : write_data;
  end

endmodule
