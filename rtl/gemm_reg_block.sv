module gemm_reg_block
  import gemm_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            reg_req,
  input  logic            reg_we,
  input  logic [7:0]      reg_addr,
  // no register has a field above row 23, so the top byte of a write is dropped
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]     reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,
  output logic            start_req,
  output logic [15:0]     start_shape,
  output logic [15:0]     start_passes,
  output logic [ROWS-1:0] start_lane_en,
  input  logic            start_ack,
  input  logic            start_taken,
  input  logic            status_req,
  input  logic [11:0]     status_word,
  output logic            status_ack,
  input  logic            core_in_reset
);

  localparam logic [7:0] ADDR_SHAPE = 8'h00;
  localparam logic [7:0] ADDR_PASSES = 8'h01;
  localparam logic [7:0] ADDR_LANE_EN = 8'h02;
  localparam logic [7:0] ADDR_START = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;

  logic            started;
  logic            word_ready;
  logic            core_reset;
  logic            core_reset_seen;

  logic [15:0]     shape;
  logic [15:0]     passes;
  logic [ROWS-1:0] lane_en;
  logic            aborted;
  logic            rejected;
  logic [11:0]     word;
  logic            word_valid;
  logic            word_seen;
  logic [1:0]      issued;
  logic            busy;
  logic            request;
  logic            start_write;
  logic            start_raise;
  logic            start_drop;
  logic            start_done;
  logic [31:0]     shape_view;
  logic [31:0]     status_view;

  gemm_sync u_start_ack_sync (
    .clk (clk),
    .d   (start_ack),
    .q   (started)
  );

  gemm_sync u_status_req_sync (
    .clk (clk),
    .d   (status_req),
    .q   (word_ready)
  );

  gemm_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_in_reset),
    .q   (core_reset)
  );

  // a job is counted busy until a status word shows every start this side
  // has completed, so a word sampled before the core took the job cannot
  // read as idle
  assign busy = word[0] | start_req | (issued != word[11:10]);

  assign shape_view = {14'b0, shape[15:14], 1'b0, shape[13:7], 1'b0, shape[6:0]};
  assign status_view = core_reset ? {28'b0, rejected, aborted, 2'b10}
                                  : {7'b0, word[9:1], 12'b0, rejected, aborted, 1'b0, busy};

  assign request = reg_req && !reg_ack;
  assign start_write = request && reg_we && reg_addr == ADDR_START && reg_wdata[0];
  assign start_drop = start_write && core_reset;
  assign start_done = start_write && !core_reset && start_req && started;
  assign start_raise = start_write && !core_reset && !start_req && !started && word_valid;

  // register port
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      shape <= '0;
      passes <= '0;
      lane_en <= '1;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      if (request) begin
        case (reg_addr)
          ADDR_SHAPE: begin
            reg_ack <= 1'b1;
            reg_rdata <= shape_view;
            if (reg_we) begin
              shape <= {reg_wdata[17:16], reg_wdata[14:8], reg_wdata[6:0]};
            end
          end
          ADDR_PASSES: begin
            reg_ack <= 1'b1;
            reg_rdata <= {16'b0, passes};
            if (reg_we) begin
              passes <= reg_wdata[15:0];
            end
          end
          ADDR_LANE_EN: begin
            reg_ack <= 1'b1;
            reg_rdata <= 32'(lane_en);
            if (reg_we) begin
              lane_en <= reg_wdata[ROWS-1:0];
            end
          end
          ADDR_START: begin
            reg_ack <= !start_write || start_drop || start_done;
          end
          ADDR_STATUS: begin
            reg_ack <= reg_we || core_reset || word_valid;
            if (!reg_we) begin
              reg_rdata <= status_view;
            end
          end
          default: begin
            reg_ack <= 1'b1;
          end
        endcase
      end
    end
  end

  // start handshake, which waits for the first status word after a clk_reg
  // reset so that the busy view is never built on a stale count
  always_ff @(posedge clk) begin
    if (rst) begin
      start_req <= 1'b0;
      issued <= '0;
    end else if (core_reset) begin
      start_req <= 1'b0;
      issued <= '0;
    end else if (start_done) begin
      start_req <= 1'b0;
      if (start_taken) begin
        issued <= issued + 1'b1;
      end
    end else if (start_raise) begin
      start_req <= 1'b1;
    end else if (word_ready && !status_ack && !word_valid) begin
      issued <= status_word[11:10];
    end
  end

  // The job's configuration is copied only as the request rises, so it
  // never changes while the core may still see an earlier request high.
  always_ff @(posedge clk) begin
    if (!rst && start_raise) begin
      start_shape <= shape;
      start_passes <= passes;
      start_lane_en <= lane_en;
    end
  end

  // status word
  // The first word after a clk_reg reset may have been captured before a
  // start that the reset cut off reached the core, so only the second one
  // is used.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_ack <= 1'b0;
      word <= '0;
      word_valid <= 1'b0;
      word_seen <= 1'b0;
    end else begin
      if (word_ready && !status_ack) begin
        status_ack <= 1'b1;
      end else if (!word_ready && status_ack) begin
        status_ack <= 1'b0;
      end

      if (core_reset) begin
        word <= '0;
        word_valid <= 1'b1;
      end else if (word_ready && !status_ack) begin
        word <= status_word;
        word_seen <= 1'b1;
        if (word_seen) begin
          word_valid <= 1'b1;
        end
      end
    end
  end

  // core reset meeting a held job or a pending start
  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_seen <= 1'b0;
      aborted <= 1'b0;
    end else begin
      core_reset_seen <= core_reset;
      if ((core_reset && !core_reset_seen && busy) || start_drop) begin
        aborted <= 1'b1;
      end else if (request && reg_we && reg_addr == ADDR_STATUS && reg_wdata[2]) begin
        aborted <= 1'b0;
      end
    end
  end

  // start refused with both job slots full
  always_ff @(posedge clk) begin
    if (rst) begin
      rejected <= 1'b0;
    end else if (start_done && !start_taken) begin
      rejected <= 1'b1;
    end else if (request && reg_we && reg_addr == ADDR_STATUS && reg_wdata[3]) begin
      rejected <= 1'b0;
    end
  end

endmodule
