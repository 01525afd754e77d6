`timescale 1ns/1ps

module tb_reset_xcheck;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'h04;
  logic [31:0] reg_wdata = 32'd0;

  logic wt_ready;
  logic act_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0] scan_out;

  int checks = 0;
  int unknown = 0;
  int core_edges = 0;
  int reg_edges = 0;

  always #0.625 clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #5 clk_reg = ~clk_reg;
  end

  shingle_gemm dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .wt_valid   (1'b0),
    .wt_data    (64'd0),
    .wt_ready   (wt_ready),
    .act_valid  (1'b0),
    .act_data   (64'd0),
    .act_ready  (act_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b1),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // control outputs are judged after the third edge of each reset, half a period past the edge
  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  always @(negedge clk_core) begin
    if (core_edges >= 3) begin
      checks = checks + 1;
      if ($isunknown(wt_ready) || $isunknown(act_ready) || $isunknown(res_valid)) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("reset_xcheck: unknown core output at %0t: wt_ready %b act_ready %b res_valid %b", $time, wt_ready, act_ready, res_valid);
      end
    end
  end

  always @(posedge clk_reg) begin
    reg_edges <= reg_edges + 1;
  end

  always @(negedge clk_reg) begin
    if (reg_edges >= 3) begin
      checks = checks + 1;
      if ($isunknown(reg_ack) || (reg_ack === 1'b1 && $isunknown(reg_rdata))) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("reset_xcheck: unknown register output at %0t: reg_ack %b reg_rdata %h", $time, reg_ack, reg_rdata);
      end
    end
  end

  initial begin
    repeat (20) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (10) @(posedge clk_reg);

    // a status read right after both resets
    reg_req = 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
        @(posedge clk_reg);
        reg_req = 1'b0;
      end
      begin
        repeat (100) @(posedge clk_reg);
        $display("reset_xcheck: no acknowledge of the status read");
        unknown = unknown + 1;
      end
    join_any
    disable fork;
    repeat (20) @(posedge clk_reg);

    $display("reset_xcheck: %0d checks, %0d unknown", checks, unknown);
    if (unknown == 0 && checks > 0) begin
      $display("reset_xcheck: PASS");
    end else begin
      $display("reset_xcheck: FAIL");
    end
    $finish;
  end

endmodule
