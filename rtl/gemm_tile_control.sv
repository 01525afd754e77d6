module gemm_tile_control
  import gemm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             beat_valid,
  input  logic [6:0]       beat_col,
  input  logic             beat_set,
  input  logic             beat_first,
  input  logic             beat_last,

  input  logic             drain_valid,
  input  logic             drain_set,

  input  logic [LANES-1:0] lane_en,

  output logic             read_valid,
  output logic             read_set,
  output logic [6:0]       read_col,

  output logic             add_first,
  output logic             add_set,

  output logic             write_valid,
  output logic             write_set,
  output logic [6:0]       write_col,

  output logic             drain_return,
  output logic             drain_return_set,

  output logic [LANES-1:0] lane_enable,
  output logic [BANKS-1:0] bank_enable,
  output logic             bank_ready
);

  // beat stages counted in edges after the tile input register
  // lane result at LANE_STAGE, accumulator read issued three stages earlier
  localparam int LANE_STAGE = 10;
  localparam int READ_STAGE = LANE_STAGE - 3;
  localparam int WRITE_STAGE = LANE_STAGE + 2;
  localparam int READY_STAGE = TILE_BANK_READY_LATENCY - 1;
  localparam int DRAIN_STAGE = TILE_DRAIN_LATENCY - 1;

  logic [READY_STAGE:0]      valid;
  logic [WRITE_STAGE:1][6:0] col;
  logic [WRITE_STAGE:0]      set;
  logic [LANE_STAGE:0]       first;
  logic [READY_STAGE:0]      last;

  assign valid[0] = beat_valid;
  assign set[0] = beat_set;
  assign first[0] = beat_first;
  assign last[0] = beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[READY_STAGE:1] <= '0;
    end else begin
      valid[READY_STAGE:1] <= valid[READY_STAGE-1:0];
    end
  end

  always_ff @(posedge clk) begin
    col <= {col[WRITE_STAGE-1:1], beat_col};
    set[WRITE_STAGE:1] <= set[WRITE_STAGE-1:0];
    first[LANE_STAGE:1] <= first[LANE_STAGE-1:0];
    last[READY_STAGE:1] <= last[READY_STAGE-1:0];
  end

  // chunk 0 writes the dot product and reads nothing
  assign read_valid = valid[READ_STAGE] & ~first[READ_STAGE];
  assign read_set = set[READ_STAGE];
  assign read_col = col[READ_STAGE];

  assign add_first = first[LANE_STAGE];
  assign add_set = set[LANE_STAGE];

  assign write_valid = valid[WRITE_STAGE];
  assign write_set = set[WRITE_STAGE];
  assign write_col = col[WRITE_STAGE];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ready <= 1'b0;
    end else begin
      bank_ready <= valid[READY_STAGE] & last[READY_STAGE];
    end
  end

  // drain return
  logic [DRAIN_STAGE:1] drain_stage_valid;
  logic [DRAIN_STAGE:1] drain_stage_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_stage_valid <= '0;
    end else begin
      drain_stage_valid <= {drain_stage_valid[DRAIN_STAGE-1:1], drain_valid};
    end
  end

  always_ff @(posedge clk) begin
    drain_stage_set <= {drain_stage_set[DRAIN_STAGE-1:1], drain_set};
  end

  assign drain_return = drain_stage_valid[DRAIN_STAGE];
  assign drain_return_set = drain_stage_set[DRAIN_STAGE];

  // clock gate enables, open for the edges that move a beat
  // every gate stays open in reset so that no flop misses it
  logic lane_busy;
  logic adder_busy;

  assign lane_busy = |valid[LANE_STAGE-1:0];
  assign adder_busy = valid[LANE_STAGE] | valid[LANE_STAGE+1];

  for (genvar l = 0; l < LANES; l++) begin : lane_gates
    assign lane_enable[l] = (lane_en[l] & lane_busy) | rst;
  end

  for (genvar b = 0; b < BANKS; b++) begin : bank_gates
    logic pair_enabled;

    if (2 * b + 1 < LANES) begin : pair
      assign pair_enabled = lane_en[2*b] | lane_en[2*b+1];
    end else begin : single
      assign pair_enabled = lane_en[2*b];
    end

    assign bank_enable[b] = (pair_enabled & adder_busy) | rst;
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

  // a column is read again only after its previous write-back
  always_ff @(posedge clk) begin
    if (checks_on && !rst && valid[0] && !first[0]) begin
      for (int k = 1; k <= WRITE_STAGE - READ_STAGE + 2; k++) begin
        assert (!(valid[k] && col[k] == beat_col && set[k] == beat_set));
      end
    end
  end

endmodule
