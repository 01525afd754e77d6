module gemm_tile_ingress
  import gemm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_core,

  input  logic             bc_valid,
  input  logic [6:0]       bc_col,
  input  logic             bc_set,
  input  logic             bc_abuf,
  input  logic             bc_first,
  input  logic             bc_last,
  input  logic             bc_start,
  input  logic             bc_prefetch,
  input  logic [63:0]      bc_data,

  input  logic             aw_valid,
  input  logic             aw_buf,
  input  logic [7:0]       aw_addr,
  input  logic [63:0]      aw_data,

  input  logic [LANES-1:0] cfg_lane_en,
  input  logic             cfg_wfmt,
  input  logic             cfg_afmt,

  input  logic             drain_req,
  input  logic             drain_set,
  input  logic [6:0]       drain_col,

  output logic             rst,

  output logic             beat_valid,
  output logic [6:0]       beat_col,
  output logic             beat_set,
  output logic             beat_abuf,
  output logic             beat_first,
  output logic             beat_last,
  output logic             beat_start,
  output logic             prefetch,
  output logic [63:0]      beat_data,

  output logic             write_valid,
  output logic             write_buf,
  output logic [7:0]       write_addr,
  output logic [63:0]      write_data,

  output logic [LANES-1:0] lane_en,
  output logic             wfmt,
  output logic             afmt,

  output logic             drain_valid,
  output logic             drain_set_q,
  output logic [6:0]       drain_col_q
);

  always_ff @(posedge clk) begin
    rst <= rst_core;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      prefetch <= 1'b0;
      write_valid <= 1'b0;
      drain_valid <= 1'b0;
      lane_en <= '0;
      wfmt <= 1'b0;
      afmt <= 1'b0;
    end else begin
      beat_valid <= bc_valid;
      prefetch <= bc_prefetch & ~(bc_valid & bc_start);
      write_valid <= aw_valid;
      drain_valid <= drain_req;
      lane_en <= cfg_lane_en;
      wfmt <= cfg_wfmt;
      afmt <= cfg_afmt;
    end
  end

  always_ff @(posedge clk) begin
    beat_col <= bc_col;
    beat_set <= bc_set;
    beat_abuf <= bc_abuf;
    beat_first <= bc_first;
    beat_last <= bc_last;
    beat_start <= bc_start;
    beat_data <= bc_data;
    write_buf <= aw_buf;
    write_addr <= aw_addr;
    write_data <= aw_data;
    drain_set_q <= drain_set;
    drain_col_q <= drain_col;
  end

endmodule
