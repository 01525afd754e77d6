module gemm_tile
  import gemm_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core,

  input  logic                bc_valid,
  input  logic [6:0]          bc_col,
  input  logic                bc_set,
  input  logic                bc_abuf,
  input  logic                bc_first,
  input  logic                bc_last,
  input  logic                bc_start,
  input  logic                bc_prefetch,
  input  logic [63:0]         bc_data,

  input  logic                aw_valid,
  input  logic                aw_buf,
  input  logic [7:0]          aw_addr,
  input  logic [63:0]         aw_data,

  input  logic [LANES-1:0]    cfg_lane_en,
  input  logic                cfg_wfmt,
  input  logic                cfg_afmt,

  input  logic                drain_req,
  input  logic                drain_set,
  input  logic [6:0]          drain_col,
  output logic [32*LANES-1:0] drain_data,
  output logic                bank_ready,

  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]          scan_out
);

  // scan chains are stitched after placement, so scan_in has no load here
  assign scan_out = 8'd0;

  // input registers
  logic             rst;
  logic             beat_valid;
  logic [6:0]       beat_col;
  logic             beat_set;
  logic             beat_abuf;
  logic             beat_first;
  logic             beat_last;
  logic             beat_start;
  logic             prefetch;
  logic [63:0]      beat_data;
  logic             write_valid;
  logic             write_buf;
  logic [7:0]       write_addr;
  logic [63:0]      write_data;
  logic [LANES-1:0] lane_en;
  logic             wfmt;
  logic             afmt;
  logic             drain_valid;
  logic             drain_set_q;
  logic [6:0]       drain_col_q;

  gemm_tile_ingress ingress (
    .clk         (clk_core),
    .rst_core    (rst_core),
    .bc_valid    (bc_valid),
    .bc_col      (bc_col),
    .bc_set      (bc_set),
    .bc_abuf     (bc_abuf),
    .bc_first    (bc_first),
    .bc_last     (bc_last),
    .bc_start    (bc_start),
    .bc_prefetch (bc_prefetch),
    .bc_data     (bc_data),
    .aw_valid    (aw_valid),
    .aw_buf      (aw_buf),
    .aw_addr     (aw_addr),
    .aw_data     (aw_data),
    .cfg_lane_en (cfg_lane_en),
    .cfg_wfmt    (cfg_wfmt),
    .cfg_afmt    (cfg_afmt),
    .drain_req   (drain_req),
    .drain_set   (drain_set),
    .drain_col   (drain_col),
    .rst         (rst),
    .beat_valid  (beat_valid),
    .beat_col    (beat_col),
    .beat_set    (beat_set),
    .beat_abuf   (beat_abuf),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_start  (beat_start),
    .prefetch    (prefetch),
    .beat_data   (beat_data),
    .write_valid (write_valid),
    .write_buf   (write_buf),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .lane_en     (lane_en),
    .wfmt        (wfmt),
    .afmt        (afmt),
    .drain_valid (drain_valid),
    .drain_set_q (drain_set_q),
    .drain_col_q (drain_col_q)
  );

  // control, never gated
  logic             read_valid;
  logic             read_set;
  logic [6:0]       read_col;
  logic             add_first;
  logic             add_set;
  logic             acc_write_valid;
  logic             acc_write_set;
  logic [6:0]       acc_write_col;
  logic             drain_return;
  logic             drain_return_set;
  logic [LANES-1:0] lane_enable;
  logic [BANKS-1:0] bank_enable;

  gemm_tile_control control (
    .clk              (clk_core),
    .rst              (rst),
    .beat_valid       (beat_valid),
    .beat_col         (beat_col),
    .beat_set         (beat_set),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .drain_valid      (drain_valid),
    .drain_set        (drain_set_q),
    .lane_en          (lane_en),
    .read_valid       (read_valid),
    .read_set         (read_set),
    .read_col         (read_col),
    .add_first        (add_first),
    .add_set          (add_set),
    .write_valid      (acc_write_valid),
    .write_set        (acc_write_set),
    .write_col        (acc_write_col),
    .drain_return     (drain_return),
    .drain_return_set (drain_return_set),
    .lane_enable      (lane_enable),
    .bank_enable      (bank_enable),
    .bank_ready       (bank_ready)
  );

  // activation buffers
  logic                   loader_clk;
  logic [LANES-1:0][63:0] current;

  gemm_clock_gate loader_gate (
    .clk       (clk_core),
    .enable    (write_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (loader_clk)
  );

  gemm_act_buffer act_buffer (
    .clk         (clk_core),
    .loader_clk  (loader_clk),
    .rst         (rst),
    .write_valid (write_valid),
    .write_buf   (write_buf),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .beat_valid  (beat_valid),
    .beat_start  (beat_start),
    .beat_abuf   (beat_abuf),
    .prefetch    (prefetch),
    .current     (current)
  );

  // lanes
  logic [LANES-1:0][31:0] dot;

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic lane_clk;

    gemm_clock_gate gate (
      .clk       (clk_core),
      .enable    (lane_enable[l]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    gemm_lane datapath (
      .clk         (lane_clk),
      .wfmt        (wfmt),
      .afmt        (afmt),
      .weights     (beat_data),
      .activations (current[l]),
      .dot         (dot[l])
    );
  end

  // accumulator banks, one per lane pair, the last one single when LANES is odd
  logic [1:0][LANES-1:0][31:0] set_data;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    localparam int PAIR_LANES = (2 * b + 1 < LANES) ? 2 : 1;

    logic                             bank_clk;
    logic [1:0][PAIR_LANES-1:0][31:0] bank_data;

    gemm_clock_gate gate (
      .clk       (clk_core),
      .enable    (bank_enable[b]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    gemm_acc_bank #(
      .PAIR_LANES (PAIR_LANES)
    ) accumulators (
      .clk         (clk_core),
      .bank_clk    (bank_clk),
      .rst         (rst),
      .lane_en     (lane_en[2*b +: PAIR_LANES]),
      .read_valid  (read_valid),
      .read_set    (read_set),
      .read_col    (read_col),
      .drain_valid (drain_valid),
      .drain_set   (drain_set_q),
      .drain_col   (drain_col_q),
      .add_first   (add_first),
      .add_set     (add_set),
      .dot         (dot[2*b +: PAIR_LANES]),
      .write_valid (acc_write_valid),
      .write_set   (acc_write_set),
      .write_col   (acc_write_col),
      .set_data    (bank_data)
    );

    for (genvar s = 0; s < 2; s++) begin : set_slice
      assign set_data[s][2*b +: PAIR_LANES] = bank_data[s];
    end
  end

  gemm_drain_port drain_port (
    .clk              (clk_core),
    .drain_return     (drain_return),
    .drain_return_set (drain_return_set),
    .lane_en          (lane_en),
    .set_data         (set_data),
    .drain_data       (drain_data)
  );

endmodule
