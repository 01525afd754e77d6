module gemm_sequencer
  import gemm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        run_valid,
  input  logic [6:0]  run_n_minus1,
  input  logic [6:0]  run_kc_minus1,
  input  logic [7:0]  run_passes_minus1,
  input  logic [7:0]  run_reuse_minus1,
  input  logic        job_done,
  input  logic        fifo_available,
  output logic        fifo_read,
  input  logic [1:0]  buffer_complete,
  output logic        release_valid,
  output logic        release_buf,
  input  logic        set_free,
  input  logic        set_free_id,
  output logic [13:0] issue_control
);

  // issue register to tile input register
  localparam int BROADCAST_DELAY = 6;
  // the reader's fetch on the last chunk's bc_start ends LANES + 3 after the tile sees it
  localparam int RELEASE_DELAY = BROADCAST_DELAY + LANES + 3;
  localparam int SPACING = 7;

  // job progress
  logic [8:0] next_pass;
  logic [7:0] batch_pos;
  logic       consume_buf;
  logic       current_buf;
  logic       next_set;
  logic [1:0] set_busy;

  // pass in progress
  logic       pass_running;
  logic       pass_buf;
  logic       pass_set;
  logic       pass_releases;
  logic [6:0] chunk;
  logic [6:0] column;
  logic       last_start_sent;

  // prefetch of the next pass
  logic       prefetched;
  logic [3:0] lead;

  logic [SPACING-1:0] recent;
  logic [2:0]         recent_count;
  logic [3:0]         release_count [2];

  logic next_exists;
  logic next_new_batch;
  logic next_buf;
  logic next_releases;
  logic spacing_ok;
  logic prefetch_go;
  logic continue_go;
  logic first_go;
  logic beat_go;
  logic beat_last_column;
  logic beat_last_chunk;
  logic beat_end;

  // next pass
  assign next_exists = run_valid && next_pass <= {1'b0, run_passes_minus1};
  assign next_new_batch = batch_pos == '0;
  assign next_buf = next_new_batch ? consume_buf : current_buf;
  assign next_releases = batch_pos == run_reuse_minus1 || next_pass == {1'b0, run_passes_minus1};

  // a beat issues only if fewer than N beats issued in the previous seven cycles
  always_comb begin
    recent_count = '0;
    for (int i = 0; i < SPACING; i++) begin
      recent_count = recent_count + 3'(recent[i]);
    end
  end

  assign spacing_ok = {4'b0, recent_count} <= run_n_minus1;

  // issue decision
  // A buffer's complete flag stands for the batch that was loaded into it until its release, which
  // comes RELEASE_DELAY cycles after the final beat of the batch's last pass; while that release
  // is pending, the flag belongs to a batch that is used up, and the next batch is not yet there.
  assign prefetch_go = next_exists && !prefetched && buffer_complete[next_buf]
                       && release_count[next_buf] == '0
                       && (!pass_running || last_start_sent);
  assign continue_go = pass_running && fifo_available && spacing_ok;
  assign first_go = !pass_running && next_exists && prefetched && lead == 4'(TILE_PREFETCH_LEAD)
                    && !set_busy[next_set] && fifo_available && spacing_ok;
  assign beat_go = continue_go | first_go;
  assign fifo_read = beat_go;

  assign beat_last_column = (first_go ? 7'd0 : column) == run_n_minus1;
  assign beat_last_chunk = (first_go ? 7'd0 : chunk) == run_kc_minus1;
  assign beat_end = beat_last_column && beat_last_chunk;

  // broadcast fields: valid, col, set, abuf, first, last, start, prefetch
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_control <= '0;
    end else if (beat_go) begin
      issue_control <= {prefetch_go,
                        first_go || column == '0,
                        beat_end,
                        first_go || chunk == '0,
                        first_go || prefetch_go ? next_buf : pass_buf,
                        first_go ? next_set : pass_set,
                        first_go ? 7'd0 : column,
                        1'b1};
    end else if (prefetch_go) begin
      issue_control <= {1'b1, 3'b000, next_buf, 1'b0, 7'd0, 1'b0};
    end else begin
      issue_control <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recent <= '0;
    end else begin
      recent <= {recent[SPACING-2:0], beat_go};
    end
  end

  // prefetch lead, counted from the prefetch issue
  always_ff @(posedge clk) begin
    if (rst || job_done) begin
      prefetched <= 1'b0;
      lead <= '0;
    end else if (prefetch_go) begin
      prefetched <= 1'b1;
      lead <= 4'd1;
    end else if (first_go) begin
      prefetched <= 1'b0;
      lead <= '0;
    end else if (prefetched && lead != 4'(TILE_PREFETCH_LEAD)) begin
      lead <= lead + 1'b1;
    end
  end

  // pass position
  always_ff @(posedge clk) begin
    if (rst || job_done) begin
      pass_running <= 1'b0;
      chunk <= '0;
      column <= '0;
      last_start_sent <= 1'b0;
    end else if (beat_go) begin
      if (beat_end) begin
        pass_running <= 1'b0;
        chunk <= '0;
        column <= '0;
        last_start_sent <= 1'b0;
      end else begin
        pass_running <= 1'b1;
        if (beat_last_column) begin
          column <= '0;
          chunk <= (first_go ? 7'd0 : chunk) + 1'b1;
        end else begin
          column <= (first_go ? 7'd0 : column) + 1'b1;
        end
        if (beat_last_chunk && (first_go || column == '0)) begin
          last_start_sent <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_go) begin
      pass_buf <= next_buf;
      pass_set <= next_set;
      pass_releases <= next_releases;
    end
  end

  // job progress, while buffers and sets alternate across jobs
  always_ff @(posedge clk) begin
    if (rst) begin
      next_pass <= '0;
      batch_pos <= '0;
      consume_buf <= 1'b0;
      current_buf <= 1'b0;
      next_set <= 1'b0;
    end else if (job_done) begin
      next_pass <= '0;
      batch_pos <= '0;
    end else if (first_go) begin
      next_pass <= next_pass + 1'b1;
      next_set <= ~next_set;
      if (next_new_batch) begin
        current_buf <= consume_buf;
        consume_buf <= ~consume_buf;
      end
      if (batch_pos == run_reuse_minus1) begin
        batch_pos <= '0;
      end else begin
        batch_pos <= batch_pos + 1'b1;
      end
    end
  end

  // accumulator sets
  for (genvar s = 0; s < 2; s++) begin : gen_set
    always_ff @(posedge clk) begin
      if (rst) begin
        set_busy[s] <= 1'b0;
      end else if (first_go && next_set == 1'(s)) begin
        set_busy[s] <= 1'b1;
      end else if (set_free && set_free_id == 1'(s)) begin
        set_busy[s] <= 1'b0;
      end
    end
  end

  // activation buffer release after the last read in every tile
  for (genvar b = 0; b < 2; b++) begin : gen_release
    logic final_beat;

    assign final_beat = beat_go && beat_end && (first_go ? next_releases : pass_releases)
                        && (first_go ? next_buf : pass_buf) == 1'(b);

    always_ff @(posedge clk) begin
      if (rst) begin
        release_count[b] <= '0;
      end else if (final_beat) begin
        release_count[b] <= 4'(RELEASE_DELAY);
      end else if (release_count[b] != '0) begin
        release_count[b] <= release_count[b] - 1'b1;
      end
    end
  end

  assign release_valid = release_count[0] == 4'd1 || release_count[1] == 4'd1;
  assign release_buf = release_count[1] == 4'd1;

endmodule
