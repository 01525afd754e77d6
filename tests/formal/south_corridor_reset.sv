module south_corridor (
  input  logic            clk,
  input  logic            rst_core,
  input  logic            drain_req,
  input  logic            drain_set,
  input  logic [6:0]      drain_col,
  input  logic [7:0]      tile_bank_ready,
  output logic [7:0]      bank_ready_returned,
  output logic [7:0]      tile_drain_req,
  output logic [7:0]      tile_drain_set,
  output logic [7:0][6:0] tile_drain_col
);

  // wiring of the south corridor as in shingle_gemm
  logic [1:0]       south_first_rst;
  logic [1:0][4:0]  south_first_control;
  logic [1:0][7:0]  south_first_data;
  logic [3:0][2:0]  south_second_control;
  logic [3:0][7:0]  south_second_data;

  for (genvar c = 0; c < 2; c++) begin : gen_south_first
    gemm_corridor_stage #(
      .CONTROL_WIDTH (5),
      .DATA_WIDTH    (8)
    ) u_stage (
      .clk         (clk),
      .rst_in      (rst_core),
      .control_in  ({south_second_control[2*c+1][2:1], south_second_control[2*c][2:1], drain_req}),
      .data_in     ({drain_set, drain_col}),
      .rst_out     (south_first_rst[c]),
      .control_out (south_first_control[c]),
      .data_out    (south_first_data[c])
    );

    assign bank_ready_returned[4*c +: 4] = south_first_control[c][4:1];
  end

  for (genvar d = 0; d < 4; d++) begin : gen_south_second
    gemm_corridor_stage #(
      .CONTROL_WIDTH (3),
      .DATA_WIDTH    (8)
    ) u_stage (
      .clk         (clk),
      .rst_in      (south_first_rst[d/2]),
      .control_in  ({tile_bank_ready[2*d+1], tile_bank_ready[2*d], south_first_control[d/2][0]}),
      .data_in     (south_first_data[d/2]),
      .rst_out     (),
      .control_out (south_second_control[d]),
      .data_out    (south_second_data[d])
    );

    for (genvar k = 0; k < 2; k++) begin : gen_pair
      assign tile_drain_req[2*d+k] = south_second_control[d][0];
      assign tile_drain_set[2*d+k] = south_second_data[d][7];
      assign tile_drain_col[2*d+k] = south_second_data[d][6:0];
    end
  end

endmodule

module south_corridor_reset #(
  parameter int MIN_RESET_CYCLES = 16
) (
  input logic       clk,
  input logic       rst_core_n,
  input logic       drain_req,
  input logic       drain_set,
  input logic [6:0] drain_col,
  input logic [7:0] tile_done
);

  // core reset as the top synchronizes it
  logic rst_core;

  gemm_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  // tile reset after the two north corridor stages and the tile's input register
  logic [1:0] north_rst;
  logic [1:0] north_control;
  logic       tile_rst;

  gemm_corridor_stage north_first (
    .clk         (clk),
    .rst_in      (rst_core),
    .control_in  (1'b0),
    .data_in     (1'b0),
    .rst_out     (north_rst[0]),
    .control_out (north_control[0]),
    .data_out    ()
  );

  gemm_corridor_stage north_second (
    .clk         (clk),
    .rst_in      (north_rst[0]),
    .control_in  (north_control[0]),
    .data_in     (1'b0),
    .rst_out     (north_rst[1]),
    .control_out (north_control[1]),
    .data_out    ()
  );

  always_ff @(posedge clk) begin
    tile_rst <= north_rst[1];
  end

  // A tile's bank_ready is a flop that its registered reset clears. Any pulse
  // pattern is allowed outside that reset.
  logic [7:0] tile_bank_ready;

  always_ff @(posedge clk) begin
    if (tile_rst) begin
      tile_bank_ready <= '0;
    end else begin
      tile_bank_ready <= tile_done;
    end
  end

  logic [7:0]      design_returned;
  logic [7:0]      design_drain_req;
  logic [7:0]      design_drain_set;
  logic [7:0][6:0] design_drain_col;
  logic [7:0]      mutant_returned;
  logic [7:0]      mutant_drain_req;
  logic [7:0]      mutant_drain_set;
  logic [7:0][6:0] mutant_drain_col;

  south_corridor design_copy (
    .clk                 (clk),
    .rst_core            (rst_core),
    .drain_req           (drain_req),
    .drain_set           (drain_set),
    .drain_col           (drain_col),
    .tile_bank_ready     (tile_bank_ready),
    .bank_ready_returned (design_returned),
    .tile_drain_req      (design_drain_req),
    .tile_drain_set      (design_drain_set),
    .tile_drain_col      (design_drain_col)
  );

  south_corridor mutant_copy (
    .clk                 (clk),
    .rst_core            (rst_core),
    .drain_req           (drain_req),
    .drain_set           (drain_set),
    .drain_col           (drain_col),
    .tile_bank_ready     (tile_bank_ready),
    .bank_ready_returned (mutant_returned),
    .tile_drain_req      (mutant_drain_req),
    .tile_drain_set      (mutant_drain_set),
    .tile_drain_col      (mutant_drain_col)
  );

  // pin rule: low from the start, the first reset held 16 cycles, every later one MIN_RESET_CYCLES
  logic [4:0] low_cycles = '0;
  logic [1:0] resets_done = '0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_core_n) begin
      if (low_cycles != 5'd31) begin
        low_cycles <= low_cycles + 5'd1;
      end
    end else begin
      low_cycles <= '0;
      if (low_cycles != '0 && resets_done != 2'd3) begin
        resets_done <= resets_done + 2'd1;
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
    if (rst_core_n && low_cycles != '0) begin
      assume (low_cycles >= 5'(resets_done == '0 ? 16 : MIN_RESET_CYCLES));
    end
  end

  // a later reset can end, so the proof is not empty
  always_comb begin
    cover (resets_done == 2'd2);
  end

  // both copies agree at the corridor's ends once the first reset is over
  always_comb begin
    if (resets_done != '0) begin
      assert (design_returned == mutant_returned);
      assert (design_drain_req == mutant_drain_req);
      assert (design_drain_set == mutant_drain_set);
      assert (design_drain_col == mutant_drain_col);
    end
  end

endmodule
