module shingle_gemm
  import gemm_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         wt_valid,
  input  logic [63:0]  wt_data,
  output logic         wt_ready,
  input  logic         act_valid,
  input  logic [63:0]  act_data,
  output logic         act_ready,
  output logic         res_valid,
  output logic [127:0] res_data,
  input  logic         res_ready,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  localparam int RETURN_WIDTH = 32 * LANES;
  localparam int SOUTH_FIRST = 2;
  localparam int SOUTH_SECOND = 4;

  logic rst_core;
  logic rst_reg;

  // weight path
  logic        word_valid;
  logic [63:0] word_data;
  logic        fifo_read;
  logic        fifo_available;
  logic [63:0] beat_data;

  // jobs
  logic            start_req;
  logic [15:0]     start_shape;
  logic [15:0]     start_passes;
  logic [ROWS-1:0] start_lane_en;
  logic            start_ack;
  logic            start_taken;
  logic            push;
  logic [1:0]      accepted;
  logic            room;
  logic            promote;
  logic            busy;
  logic            job_done;
  logic            claim;
  logic            claim_available;
  logic [6:0]      claim_kc_minus1;
  logic            run_valid;
  logic [6:0]      run_n_minus1;
  logic [6:0]      run_kc_minus1;
  logic [7:0]      run_passes_minus1;
  logic [7:0]      run_reuse_minus1;
  logic [ROWS-1:0] run_lane_en;
  logic            run_wfmt;
  logic            run_afmt;

  // status
  logic        status_req;
  logic [11:0] status_word;
  logic        status_ack;
  logic        core_in_reset;
  logic [8:0]  passes_done;

  // sequencer and buffers
  logic [13:0]      issue_control;
  logic [1:0]       buffer_complete;
  logic             release_valid;
  logic             release_buf;
  logic             set_free;
  logic             set_free_id;
  logic [TILES-1:0] aw_valid;
  logic             aw_buf;
  logic [7:0]       aw_addr;
  logic [63:0]      aw_data;

  // drain
  logic                    drain_req;
  logic                    drain_set;
  logic [6:0]              drain_col;
  logic                    return_valid;
  logic                    result_valid;
  logic [127:0]            result_data;
  logic                    pop;
  logic                    sent;
  logic [TILES-1:0]        bank_ready_returned;
  logic [RETURN_WIDTH-1:0] chain [TILES+1];

  // tile ports
  logic [TILES-1:0]                   tile_rst;
  logic [TILES-1:0][13:0]             tile_control;
  logic [TILES-1:0][63:0]             tile_bc_data;
  logic [TILES-1:0]                   tile_aw_valid;
  logic [TILES-1:0]                   tile_aw_buf;
  logic [TILES-1:0][7:0]              tile_aw_addr;
  logic [TILES-1:0][63:0]             tile_aw_data;
  logic [TILES-1:0][LANES-1:0]        tile_lane_en;
  logic [TILES-1:0]                   tile_wfmt;
  logic [TILES-1:0]                   tile_afmt;
  logic [TILES-1:0]                   tile_drain_req;
  logic [TILES-1:0]                   tile_drain_set;
  logic [TILES-1:0][6:0]              tile_drain_col;
  logic [TILES-1:0][RETURN_WIDTH-1:0] tile_drain_data;
  logic [TILES-1:0]                   tile_bank_ready;
  logic [TILES:0][7:0]                scan_link;

  // resets
  gemm_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  gemm_reset_sync u_reg_reset (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .rst   (rst_reg)
  );

  // register block and crossings
  gemm_reg_block u_reg_block (
    .clk           (clk_reg),
    .rst           (rst_reg),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .start_req     (start_req),
    .start_shape   (start_shape),
    .start_passes  (start_passes),
    .start_lane_en (start_lane_en),
    .start_ack     (start_ack),
    .start_taken   (start_taken),
    .status_req    (status_req),
    .status_word   (status_word),
    .status_ack    (status_ack),
    .core_in_reset (core_in_reset)
  );

  gemm_start_bridge u_start_bridge (
    .clk         (clk_core),
    .rst         (rst_core),
    .in_reset    (core_in_reset),
    .start_req   (start_req),
    .room        (room),
    .start_ack   (start_ack),
    .start_taken (start_taken),
    .push        (push),
    .accepted    (accepted)
  );

  gemm_status_bridge u_status_bridge (
    .clk         (clk_core),
    .rst         (rst_core),
    .busy        (busy),
    .passes_done (passes_done),
    .accepted    (accepted),
    .status_ack  (status_ack),
    .status_req  (status_req),
    .status_word (status_word),
    .in_reset    (core_in_reset)
  );

  gemm_job_queue u_job_queue (
    .clk               (clk_core),
    .rst               (rst_core),
    .push              (push),
    .push_shape        (start_shape),
    .push_passes       (start_passes),
    .push_lane_en      (start_lane_en),
    .room              (room),
    .job_done          (job_done),
    .promote           (promote),
    .busy              (busy),
    .claim             (claim),
    .claim_available   (claim_available),
    .claim_kc_minus1   (claim_kc_minus1),
    .run_valid         (run_valid),
    .run_n_minus1      (run_n_minus1),
    .run_kc_minus1     (run_kc_minus1),
    .run_passes_minus1 (run_passes_minus1),
    .run_reuse_minus1  (run_reuse_minus1),
    .run_lane_en       (run_lane_en),
    .run_wfmt          (run_wfmt),
    .run_afmt          (run_afmt)
  );

  // weights
  gemm_weight_ingress u_weight_ingress (
    .clk        (clk_core),
    .rst        (rst_core),
    .wt_valid   (wt_valid),
    .wt_data    (wt_data),
    .wt_ready   (wt_ready),
    .fifo_read  (fifo_read),
    .word_valid (word_valid),
    .word_data  (word_data)
  );

  gemm_weight_fifo u_weight_fifo (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .write      (word_valid),
    .write_data (word_data),
    .read       (fifo_read),
    .available  (fifo_available),
    .beat_data  (beat_data)
  );

  gemm_sequencer u_sequencer (
    .clk               (clk_core),
    .rst               (rst_core),
    .run_valid         (run_valid),
    .run_n_minus1      (run_n_minus1),
    .run_kc_minus1     (run_kc_minus1),
    .run_passes_minus1 (run_passes_minus1),
    .run_reuse_minus1  (run_reuse_minus1),
    .job_done          (job_done),
    .fifo_available    (fifo_available),
    .fifo_read         (fifo_read),
    .buffer_complete   (buffer_complete),
    .release_valid     (release_valid),
    .release_buf       (release_buf),
    .set_free          (set_free),
    .set_free_id       (set_free_id),
    .issue_control     (issue_control)
  );

  // activations
  gemm_act_distributor u_act_distributor (
    .clk             (clk_core),
    .rst             (rst_core),
    .act_valid       (act_valid),
    .act_data        (act_data),
    .act_ready       (act_ready),
    .claim_available (claim_available),
    .claim_kc_minus1 (claim_kc_minus1),
    .claim           (claim),
    .release_valid   (release_valid),
    .release_buf     (release_buf),
    .buffer_complete (buffer_complete),
    .aw_valid        (aw_valid),
    .aw_buf          (aw_buf),
    .aw_addr         (aw_addr),
    .aw_data         (aw_data)
  );

  // north corridor
  gemm_broadcast u_broadcast (
    .clk           (clk_core),
    .rst           (rst_core),
    .issue_control (issue_control),
    .beat_data     (beat_data),
    .aw_valid      (aw_valid),
    .aw_buf        (aw_buf),
    .aw_addr       (aw_addr),
    .aw_data       (aw_data),
    .cfg_lane_en   (run_lane_en),
    .cfg_wfmt      (run_wfmt),
    .cfg_afmt      (run_afmt),
    .tile_rst      (tile_rst),
    .tile_control  (tile_control),
    .tile_bc_data  (tile_bc_data),
    .tile_aw_valid (tile_aw_valid),
    .tile_aw_buf   (tile_aw_buf),
    .tile_aw_addr  (tile_aw_addr),
    .tile_aw_data  (tile_aw_data),
    .tile_lane_en  (tile_lane_en),
    .tile_wfmt     (tile_wfmt),
    .tile_afmt     (tile_afmt)
  );

  // drain requests and bank status
  gemm_drain_controller u_drain_controller (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .bank_ready        (bank_ready_returned),
    .run_n_minus1      (run_n_minus1),
    .run_passes_minus1 (run_passes_minus1),
    .promote           (promote),
    .pop               (pop),
    .sent              (sent),
    .drain_req         (drain_req),
    .drain_set         (drain_set),
    .drain_col         (drain_col),
    .set_free          (set_free),
    .set_free_id       (set_free_id),
    .return_valid      (return_valid),
    .job_done          (job_done),
    .passes_done       (passes_done)
  );

  // south corridor, requests east and bank_ready west
  logic [SOUTH_FIRST-1:0]       south_first_rst;
  logic [SOUTH_FIRST-1:0][4:0]  south_first_control;
  logic [SOUTH_FIRST-1:0][7:0]  south_first_data;
  logic [SOUTH_SECOND-1:0][2:0] south_second_control;
  logic [SOUTH_SECOND-1:0][7:0] south_second_data;

  for (genvar c = 0; c < SOUTH_FIRST; c++) begin : gen_south_first
    gemm_corridor_stage #(
      .CONTROL_WIDTH (5),
      .DATA_WIDTH    (8)
    ) u_stage (
      .clk         (clk_core),
      .rst_in      (rst_core),
      .control_in  ({south_second_control[2*c+1][2:1], south_second_control[2*c][2:1], drain_req}),
      .data_in     ({drain_set, drain_col}),
      .rst_out     (south_first_rst[c]),
      .control_out (south_first_control[c]),
      .data_out    (south_first_data[c])
    );

    assign bank_ready_returned[4*c +: 4] = south_first_control[c][4:1];
  end

  for (genvar d = 0; d < SOUTH_SECOND; d++) begin : gen_south_second
    gemm_corridor_stage #(
      .CONTROL_WIDTH (3),
      .DATA_WIDTH    (8)
    ) u_stage (
      .clk         (clk_core),
      .rst_in      (south_first_rst[d/2]),
      .control_in  ({tile_bank_ready[2*d+1], tile_bank_ready[2*d], south_first_control[d/2][0]}),
      .data_in     (south_first_data[d/2]),
      // verilator lint_off PINCONNECTEMPTY
      .rst_out     (),
      // verilator lint_on PINCONNECTEMPTY
      .control_out (south_second_control[d]),
      .data_out    (south_second_data[d])
    );

    for (genvar k = 0; k < 2; k++) begin : gen_pair
      assign tile_drain_req[2*d+k] = south_second_control[d][0];
      assign tile_drain_set[2*d+k] = south_second_data[d][7];
      assign tile_drain_col[2*d+k] = south_second_data[d][6:0];
    end
  end

  // drain return chain, tile 7 first
  assign chain[TILES] = '0;

  for (genvar t = 0; t < TILES; t++) begin : gen_chain
    gemm_chain_stage #(
      .WIDTH (RETURN_WIDTH)
    ) u_stage (
      .clk       (clk_core),
      .chain_in  (chain[t+1]),
      .tile_data (tile_drain_data[t]),
      .chain_out (chain[t])
    );
  end

  gemm_result_gearbox u_result_gearbox (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .return_valid (return_valid),
    .return_data  (chain[0]),
    .beat_valid   (result_valid),
    .beat_data    (result_data)
  );

  gemm_result_buffer #(
    .WIDTH (128)
  ) u_result_buffer (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .write      (result_valid),
    .write_data (result_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .pop        (pop),
    .sent       (sent)
  );

  // tiles, with scan chain c through tile 0 to tile 7
  assign scan_link[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_link[TILES];
  assign scan_out[8] = 1'b0;

  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    gemm_tile u_tile (
      .clk_core    (clk_core),
      .rst_core    (tile_rst[t]),
      .bc_valid    (tile_control[t][0]),
      .bc_col      (tile_control[t][7:1]),
      .bc_set      (tile_control[t][8]),
      .bc_abuf     (tile_control[t][9]),
      .bc_first    (tile_control[t][10]),
      .bc_last     (tile_control[t][11]),
      .bc_start    (tile_control[t][12]),
      .bc_prefetch (tile_control[t][13]),
      .bc_data     (tile_bc_data[t]),
      .aw_valid    (tile_aw_valid[t]),
      .aw_buf      (tile_aw_buf[t]),
      .aw_addr     (tile_aw_addr[t]),
      .aw_data     (tile_aw_data[t]),
      .cfg_lane_en (tile_lane_en[t]),
      .cfg_wfmt    (tile_wfmt[t]),
      .cfg_afmt    (tile_afmt[t]),
      .drain_req   (tile_drain_req[t]),
      .drain_set   (tile_drain_set[t]),
      .drain_col   (tile_drain_col[t]),
      .drain_data  (tile_drain_data[t]),
      .bank_ready  (tile_bank_ready[t]),
      .scan_en     (scan_en),
      .scan_in     (scan_link[t]),
      .scan_out    (scan_link[t+1])
    );
  end

  // every tile must see each beat and each drain request on the same edge
  always_ff @(posedge clk_core) begin
    if (!rst_core) begin
      for (int t = 1; t < TILES; t++) begin
        assert (tile_control[t] == tile_control[0]);
        assert (tile_drain_req[t] == tile_drain_req[0]);
      end
    end
  end

endmodule
