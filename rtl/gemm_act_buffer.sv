module gemm_act_buffer
  import gemm_pkg::*;
(
  input  logic                   clk,
  input  logic                   loader_clk,
  input  logic                   rst,

  input  logic                   write_valid,
  input  logic                   write_buf,
  input  logic [7:0]             write_addr,
  input  logic [63:0]            write_data,

  input  logic                   beat_valid,
  input  logic                   beat_start,
  input  logic                   beat_abuf,
  input  logic                   prefetch,

  output logic [LANES-1:0][63:0] current
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // loader stage
  logic        load_valid;
  logic        load_buf;
  logic [7:0]  load_addr;
  logic [63:0] load_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= write_valid;
    end
  end

  always_ff @(posedge loader_clk) begin
    load_buf <= write_buf;
    load_addr <= write_addr;
    load_data <= write_data;
  end

  // chunk reader
  // a prefetch restarts at address 0, a chunk start goes on where the last
  // fetch stopped, and both issue their first read in the cycle they arrive
  logic                  chunk_start;
  logic [7:0]            read_address;
  logic [LANE_BITS-1:0]  read_lane;
  logic [COUNT_BITS-1:0] read_remaining;
  logic                  read_buf;
  logic                  issue;
  logic [7:0]            issue_address;
  logic [LANE_BITS-1:0]  issue_lane;
  logic                  issue_buf;

  assign chunk_start = beat_valid & beat_start;

  always_comb begin
    if (prefetch) begin
      issue = 1'b1;
      issue_address = 8'd0;
      issue_lane = '0;
      issue_buf = beat_abuf;
    end else if (chunk_start) begin
      issue = 1'b1;
      issue_address = read_address;
      issue_lane = '0;
      issue_buf = beat_abuf;
    end else begin
      issue = read_remaining != '0;
      issue_address = read_address;
      issue_lane = read_lane;
      issue_buf = read_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_address <= 8'd0;
      read_lane <= '0;
      read_remaining <= '0;
      read_buf <= 1'b0;
    end else if (prefetch || chunk_start) begin
      read_address <= issue_address + 8'd1;
      read_lane <= LANE_BITS'(1);
      read_remaining <= COUNT_BITS'(LANES - 1);
      read_buf <= beat_abuf;
    end else if (read_remaining != '0) begin
      read_address <= read_address + 8'd1;
      read_lane <= read_lane + LANE_BITS'(1);
      read_remaining <= read_remaining - COUNT_BITS'(1);
    end
  end

  // buffer macros
  logic [1:0]       buffer_write;
  logic [1:0]       buffer_read;
  logic [1:0][7:0]  buffer_address;
  logic [1:0][63:0] buffer_data;

  for (genvar m = 0; m < 2; m++) begin : buffer
    assign buffer_write[m] = load_valid & (load_buf == 1'(m));
    assign buffer_read[m] = issue & (issue_buf == 1'(m));
    assign buffer_address[m] = buffer_write[m] ? load_addr : issue_address;

    gemm_sram_sp256x64 sram (
      .clk        (clk),
      .rst        (rst),
      .read       (buffer_read[m]),
      .write      (buffer_write[m]),
      .address    (buffer_address[m]),
      .write_data (load_data),
      .read_data  (buffer_data[m])
    );
  end

  // read return, three edges after the request
  logic [3:1]           return_valid;
  logic [LANE_BITS-1:0] return_lane [3:1];
  logic                 return_buf [3:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[2:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    return_lane[1] <= issue_lane;
    return_buf[1] <= issue_buf;
    for (int k = 2; k <= 3; k++) begin
      return_lane[k] <= return_lane[k-1];
      return_buf[k] <= return_buf[k-1];
    end
  end

  // next and current activations
  logic [LANES-1:0][63:0] next;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (return_valid[3] && return_lane[3] == LANE_BITS'(l)) begin
        next[l] <= return_buf[3] ? buffer_data[1] : buffer_data[0];
      end
    end
    if (chunk_start) begin
      current <= next;
    end
  end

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

  // a chunk start must not cut into a running fetch
  always_ff @(posedge clk) begin
    if (checks_on && !rst && chunk_start) begin
      assert (read_remaining == '0);
    end
  end

endmodule
