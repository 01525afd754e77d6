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
  output logic             pop,
  output logic             sent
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
  logic                     out_valid;
  logic [WIDTH-1:0]         out_data;
  logic                     port_room;
  logic                     port_write;
  logic                     port_read;
  logic                     port_write_pointer;
  logic                     port_read_pointer;
  logic [1:0]               port_count;
  logic [1:0]               port_count_next;
  logic [WIDTH-1:0]         port_entry [2];

  // A beat leaves the buffer, and its credit returns, when it moves into the port stage.
  assign pop = port_write;
  assign empty = stored == '0;
  assign output_free = !out_valid || port_room;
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
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= output_load;
    end
  end

  gemm_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= take_entry ? entry[read_pointer] : write_data;
  end

  // port stage: two entries read in turn. res_ready reaches only its read pointer and count, and
  // the buffer, the drain credits and the data registers see only whether the stage has room,
  // which comes from flops.
  assign port_room = port_count != 2'd2;
  assign port_write = out_valid && port_room;
  assign port_read = res_valid && res_ready;
  assign res_data = port_entry[port_read_pointer];

  for (genvar i = 0; i < 2; i++) begin : gen_port_entry
    logic             port_clk;
    logic [WIDTH-1:0] port_data;

    gemm_clock_gate u_port_gate (
      .clk       (clk),
      .enable    ((port_write && port_write_pointer == 1'(i)) | rst),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_data <= out_data;
    end

    assign port_entry[i] = port_data;
  end

  always_comb begin
    port_count_next = port_count;
    if (port_write && !port_read) begin
      port_count_next = port_count + 2'd1;
    end else if (!port_write && port_read) begin
      port_count_next = port_count - 2'd1;
    end
  end

  // res_valid comes from a flop of its own
  always_ff @(posedge clk) begin
    if (rst) begin
      port_write_pointer <= 1'b0;
      port_read_pointer <= 1'b0;
      port_count <= 2'd0;
      res_valid <= 1'b0;
    end else begin
      if (port_write) begin
        port_write_pointer <= !port_write_pointer;
      end
      if (port_read) begin
        port_read_pointer <= !port_read_pointer;
      end
      port_count <= port_count_next;
      res_valid <= port_count_next != 2'd0;
    end
  end

  // A transfer on the result port, one cycle late, so that res_ready drives one flop more and
  // no counter: the job's end and its pass count follow it.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
    end else begin
      sent <= port_read;
    end
  end

endmodule
