module gemm_job_queue
  import gemm_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            push,
  input  logic [15:0]     push_shape,
  input  logic [15:0]     push_passes,
  input  logic [ROWS-1:0] push_lane_en,
  output logic            room,
  input  logic            job_done,
  output logic            promote,
  output logic            busy,
  input  logic            claim,
  output logic            claim_available,
  output logic [6:0]      claim_kc_minus1,
  output logic            run_valid,
  output logic [6:0]      run_n_minus1,
  output logic [6:0]      run_kc_minus1,
  output logic [7:0]      run_passes_minus1,
  output logic [7:0]      run_reuse_minus1,
  output logic [ROWS-1:0] run_lane_en,
  output logic            run_wfmt,
  output logic            run_afmt
);

  logic            queue_valid;
  logic [6:0]      queue_n_minus1;
  logic [6:0]      queue_kc_minus1;
  logic [7:0]      queue_passes_minus1;
  logic [7:0]      queue_reuse_minus1;
  logic [ROWS-1:0] queue_lane_en;
  logic            queue_wfmt;
  logic            queue_afmt;

  // passes of each job not yet covered by a claimed activation batch
  logic [8:0]      run_unloaded;
  logic [8:0]      queue_unloaded;
  logic [8:0]      run_unloaded_next;
  logic [8:0]      queue_unloaded_next;
  logic            claim_run;
  logic            claim_queue;

  assign room = !queue_valid;
  assign busy = run_valid | queue_valid;
  assign promote = queue_valid && (!run_valid || job_done);

  // batches load for the running job first, then for the queued one
  assign claim_run = run_valid && run_unloaded != '0;
  assign claim_queue = !claim_run && queue_valid && queue_unloaded != '0;
  assign claim_available = claim_run | claim_queue;
  assign claim_kc_minus1 = claim_run ? run_kc_minus1 : queue_kc_minus1;

  always_comb begin
    run_unloaded_next = run_unloaded;
    queue_unloaded_next = queue_unloaded;
    if (claim && claim_run) begin
      if (run_unloaded > {1'b0, run_reuse_minus1}) begin
        run_unloaded_next = run_unloaded - run_reuse_minus1 - 1'b1;
      end else begin
        run_unloaded_next = '0;
      end
    end
    if (claim && claim_queue) begin
      if (queue_unloaded > {1'b0, queue_reuse_minus1}) begin
        queue_unloaded_next = queue_unloaded - queue_reuse_minus1 - 1'b1;
      end else begin
        queue_unloaded_next = '0;
      end
    end
  end

  // queued slot
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
      queue_unloaded <= '0;
    end else if (push) begin
      queue_valid <= 1'b1;
      queue_unloaded <= 9'(push_passes[7:0]) + 1'b1;
    end else if (promote) begin
      queue_valid <= 1'b0;
      queue_unloaded <= '0;
    end else begin
      queue_unloaded <= queue_unloaded_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_n_minus1 <= push_shape[6:0];
      queue_kc_minus1 <= push_shape[13:7];
      queue_wfmt <= push_shape[14];
      queue_afmt <= push_shape[15];
      queue_passes_minus1 <= push_passes[7:0];
      queue_reuse_minus1 <= push_passes[15:8];
      queue_lane_en <= push_lane_en;
    end
  end

  // running slot, reset because it drives the tile configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
      run_unloaded <= '0;
      run_n_minus1 <= '0;
      run_kc_minus1 <= '0;
      run_passes_minus1 <= '0;
      run_reuse_minus1 <= '0;
      run_lane_en <= '0;
      run_wfmt <= 1'b0;
      run_afmt <= 1'b0;
    end else if (promote) begin
      run_valid <= 1'b1;
      run_unloaded <= queue_unloaded_next;
      run_n_minus1 <= queue_n_minus1;
      run_kc_minus1 <= queue_kc_minus1;
      run_passes_minus1 <= queue_passes_minus1;
      run_reuse_minus1 <= queue_reuse_minus1;
      run_lane_en <= queue_lane_en;
      run_wfmt <= queue_wfmt;
      run_afmt <= queue_afmt;
    end else if (job_done) begin
      run_valid <= 1'b0;
      run_unloaded <= '0;
    end else begin
      run_unloaded <= run_unloaded_next;
    end
  end

endmodule
