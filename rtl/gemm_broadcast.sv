module gemm_broadcast
  import gemm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [13:0]                   issue_control,
  input  logic [63:0]                   beat_data,
  input  logic [TILES-1:0]              aw_valid,
  input  logic                          aw_buf,
  input  logic [7:0]                    aw_addr,
  input  logic [63:0]                   aw_data,
  input  logic [ROWS-1:0]               cfg_lane_en,
  input  logic                          cfg_wfmt,
  input  logic                          cfg_afmt,
  output logic [TILES-1:0]              tile_rst,
  output logic [TILES-1:0][13:0]        tile_control,
  output logic [TILES-1:0][63:0]        tile_bc_data,
  output logic [TILES-1:0]              tile_aw_valid,
  output logic [TILES-1:0]              tile_aw_buf,
  output logic [TILES-1:0][7:0]         tile_aw_addr,
  output logic [TILES-1:0][63:0]        tile_aw_data,
  output logic [TILES-1:0][LANES-1:0]   tile_lane_en,
  output logic [TILES-1:0]              tile_wfmt,
  output logic [TILES-1:0]              tile_afmt
);

  // two stage-3 copies feed four tiles each, four stage-4 copies two each
  localparam int FIRST_COPIES = 2;
  localparam int SECOND_COPIES = 4;
  localparam int FIRST_TILES = TILES / FIRST_COPIES;
  localparam int SECOND_TILES = TILES / SECOND_COPIES;
  localparam int DATA_WIDTH = 64 + 1 + 8 + 64;
  localparam int FIRST_CONTROL = 14 + FIRST_TILES + FIRST_TILES * LANES + 2;
  localparam int SECOND_CONTROL = 14 + SECOND_TILES + SECOND_TILES * LANES + 2;

  logic [13:0] control_edge0;
  logic [13:0] control_stage1;
  logic [13:0] control_stage2;

  logic [FIRST_COPIES-1:0]                     first_rst;
  logic [FIRST_COPIES-1:0][FIRST_CONTROL-1:0]  first_control;
  logic [FIRST_COPIES-1:0][DATA_WIDTH-1:0]     first_data;
  logic [SECOND_COPIES-1:0]                    second_rst;
  logic [SECOND_COPIES-1:0][SECOND_CONTROL-1:0] second_control;
  logic [SECOND_COPIES-1:0][DATA_WIDTH-1:0]    second_data;

  // edges 0 to 2 in the top region, in step with the FIFO read
  always_ff @(posedge clk) begin
    if (rst) begin
      control_edge0 <= '0;
      control_stage1 <= '0;
      control_stage2 <= '0;
    end else begin
      control_edge0 <= issue_control;
      control_stage1 <= control_edge0;
      control_stage2 <= control_stage1;
    end
  end

  // edge 3
  for (genvar c = 0; c < FIRST_COPIES; c++) begin : gen_first
    gemm_corridor_stage #(
      .CONTROL_WIDTH (FIRST_CONTROL),
      .DATA_WIDTH    (DATA_WIDTH)
    ) u_stage (
      .clk         (clk),
      .rst_in      (rst),
      .control_in  ({cfg_afmt,
                     cfg_wfmt,
                     cfg_lane_en[c*FIRST_TILES*LANES +: FIRST_TILES*LANES],
                     aw_valid[c*FIRST_TILES +: FIRST_TILES],
                     control_stage2}),
      .data_in     ({aw_data, aw_addr, aw_buf, beat_data}),
      .rst_out     (first_rst[c]),
      .control_out (first_control[c]),
      .data_out    (first_data[c])
    );
  end

  // edge 4
  for (genvar d = 0; d < SECOND_COPIES; d++) begin : gen_second
    localparam int PARENT = d / (SECOND_COPIES / FIRST_COPIES);
    localparam int PART = d % (SECOND_COPIES / FIRST_COPIES);

    gemm_corridor_stage #(
      .CONTROL_WIDTH (SECOND_CONTROL),
      .DATA_WIDTH    (DATA_WIDTH)
    ) u_stage (
      .clk         (clk),
      .rst_in      (first_rst[PARENT]),
      .control_in  ({first_control[PARENT][FIRST_CONTROL-1 -: 2],
                     first_control[PARENT][14 + FIRST_TILES + PART*SECOND_TILES*LANES +: SECOND_TILES*LANES],
                     first_control[PARENT][14 + PART*SECOND_TILES +: SECOND_TILES],
                     first_control[PARENT][13:0]}),
      .data_in     (first_data[PARENT]),
      .rst_out     (second_rst[d]),
      .control_out (second_control[d]),
      .data_out    (second_data[d])
    );
  end

  // edge 5 is the tile input register
  for (genvar t = 0; t < TILES; t++) begin : gen_tile_port
    localparam int SOURCE = t / SECOND_TILES;
    localparam int SLOT = t % SECOND_TILES;

    assign tile_rst[t] = second_rst[SOURCE];
    assign tile_control[t] = second_control[SOURCE][13:0];
    assign tile_aw_valid[t] = second_control[SOURCE][14 + SLOT];
    assign tile_lane_en[t] = second_control[SOURCE][14 + SECOND_TILES + SLOT*LANES +: LANES];
    assign tile_wfmt[t] = second_control[SOURCE][SECOND_CONTROL-2];
    assign tile_afmt[t] = second_control[SOURCE][SECOND_CONTROL-1];
    assign tile_bc_data[t] = second_data[SOURCE][63:0];
    assign tile_aw_buf[t] = second_data[SOURCE][64];
    assign tile_aw_addr[t] = second_data[SOURCE][72:65];
    assign tile_aw_data[t] = second_data[SOURCE][136:73];
  end

endmodule
