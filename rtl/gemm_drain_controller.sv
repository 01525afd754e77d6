module gemm_drain_controller
  import gemm_pkg::*;
#(
  parameter int RESULT_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [TILES-1:0] bank_ready,
  input  logic [6:0]       run_n_minus1,
  input  logic [7:0]       run_passes_minus1,
  input  logic             promote,
  input  logic             pop,
  input  logic             sent,
  output logic             drain_req,
  output logic             drain_set,
  output logic [6:0]       drain_col,
  output logic             set_free,
  output logic             set_free_id,
  output logic             return_valid,
  output logic             job_done,
  output logic [8:0]       passes_done
);

  // request register to tile input register (two south corridor stages)
  localparam int REQUEST_DELAY = 3;
  localparam int RETURN_DELAY = REQUEST_DELAY + TILE_DRAIN_LATENCY + 1;
  localparam int FREE_DELAY = REQUEST_DELAY + TILE_DRAIN_LATENCY;
  localparam int GAP = 8;
  // the output register of the result buffer holds one beat beyond its entries
  localparam int CREDITS = RESULT_DEPTH + 1;
  localparam int TILE_BITS = $clog2(TILES);
  // the gearbox turns a column's eight returns into four-row beats
  localparam int COLUMN_BEATS = ROWS / 4;
  localparam int BEAT_BITS = $clog2(COLUMN_BEATS);

  logic [TILES-1:0] report_set;
  logic [TILES-1:0] bank_flag [2];
  logic             set_full;
  logic [4:0]       credits;
  logic             credit_ok;
  logic             start_ok;
  logic             issue;
  logic             drain_clk;

  logic             draining;
  logic             active_set;
  logic [6:0]       column;
  logic [2:0]       gap;
  logic             freeing;
  logic [2:0]       free_count;

  logic [RETURN_DELAY-2:0] return_pipe;
  logic [TILE_BITS-1:0]    return_count;
  logic [BEAT_BITS-1:0]    sent_beat;
  logic [6:0]              sent_column;
  logic                    pass_sent;

  // bank_ready flags; every tile reports its passes in order, so each tile
  // keeps its own view of the set its next report belongs to
  always_ff @(posedge clk) begin
    if (rst) begin
      report_set <= '0;
      bank_flag[0] <= '0;
      bank_flag[1] <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (bank_ready[t]) begin
          report_set[t] <= ~report_set[t];
        end
        for (int s = 0; s < 2; s++) begin
          if (bank_ready[t] && report_set[t] == 1'(s)) begin
            bank_flag[s][t] <= 1'b1;
          end else if (issue && start_ok && active_set == 1'(s)) begin
            bank_flag[s][t] <= 1'b0;
          end
        end
      end
    end
  end

  assign set_full = &bank_flag[active_set];

  // credits over the result buffer, one per beat of the column
  assign credit_ok = credits >= 5'(COLUMN_BEATS) || (credits == 5'(COLUMN_BEATS - 1) && pop);
  assign start_ok = !draining && !freeing && set_full;
  assign issue = (draining || start_ok) && gap == '0 && credit_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 5'(CREDITS);
    end else if (issue) begin
      credits <= credits - 5'(COLUMN_BEATS) + 5'(pop);
    end else if (pop) begin
      credits <= credits + 1'b1;
    end
  end

  // request issue, clocked only while a set drains
  gemm_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (draining | start_ok | freeing | drain_req | (gap != '0) | rst),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (rst) begin
      drain_req <= 1'b0;
      draining <= 1'b0;
      active_set <= 1'b0;
      column <= '0;
      gap <= '0;
      freeing <= 1'b0;
      free_count <= '0;
    end else begin
      drain_req <= issue;
      if (issue) begin
        gap <= 3'(GAP - 1);
        if (column == run_n_minus1) begin
          draining <= 1'b0;
          column <= '0;
          freeing <= 1'b1;
          free_count <= 3'(FREE_DELAY);
        end else begin
          draining <= 1'b1;
          column <= column + 1'b1;
        end
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end

      if (freeing) begin
        free_count <= free_count - 1'b1;
        if (free_count == 3'd1) begin
          freeing <= 1'b0;
          active_set <= ~active_set;
        end
      end
    end
  end

  always_ff @(posedge drain_clk) begin
    if (issue) begin
      drain_set <= active_set;
      drain_col <= column;
    end
  end

  assign set_free = freeing && free_count == 3'd1;
  assign set_free_id = active_set;

  // returns reach chain[0] RETURN_DELAY after the request, one tile a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      return_pipe <= '0;
      return_valid <= 1'b0;
      return_count <= '0;
    end else begin
      return_pipe <= {return_pipe[RETURN_DELAY-3:0], drain_req};
      if (return_pipe[RETURN_DELAY-2]) begin
        return_valid <= 1'b1;
        return_count <= TILE_BITS'(TILES - 1);
      end else if (return_count != '0) begin
        return_count <= return_count - 1'b1;
      end else begin
        return_valid <= 1'b0;
      end
    end
  end

  // Passes whose last beat has been accepted on the result port. pop moves a beat into the port
  // stage and returns its credit; the job's end and its pass count wait for the transfer itself.
  assign pass_sent = sent && sent_beat == BEAT_BITS'(COLUMN_BEATS - 1) && sent_column == run_n_minus1;
  assign job_done = pass_sent && passes_done == {1'b0, run_passes_minus1};

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_beat <= '0;
      sent_column <= '0;
      passes_done <= '0;
    end else begin
      if (sent) begin
        if (sent_beat == BEAT_BITS'(COLUMN_BEATS - 1)) begin
          sent_beat <= '0;
          if (sent_column == run_n_minus1) begin
            sent_column <= '0;
          end else begin
            sent_column <= sent_column + 1'b1;
          end
        end else begin
          sent_beat <= sent_beat + 1'b1;
        end
      end
      if (promote) begin
        passes_done <= '0;
      end else if (pass_sent) begin
        passes_done <= passes_done + 1'b1;
      end
    end
  end

endmodule
