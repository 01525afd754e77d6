module scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif
  localparam int LEAST_OVERLAP = 64;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_SHIFT_TOP
  // both clocks run at the shift period and in phase, and every chain stays on one clock
  shingle_gemm dut (
    .clk_core   (clock),
    .clk_reg    (clock),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .wt_valid   (1'b0),
    .wt_data    (64'd0),
    .wt_ready   (),
    .act_valid  (1'b0),
    .act_data   (64'd0),
    .act_ready  (),
    .res_valid  (),
    .res_data   (),
    .res_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  gemm_tile dut (
    .clk_core    (clock),
    .rst_core    (1'b0),
    .bc_valid    (1'b0),
    .bc_col      (7'd0),
    .bc_set      (1'b0),
    .bc_abuf     (1'b0),
    .bc_first    (1'b0),
    .bc_last     (1'b0),
    .bc_start    (1'b0),
    .bc_prefetch (1'b0),
    .bc_data     (64'd0),
    .aw_valid    (1'b0),
    .aw_buf      (1'b0),
    .aw_addr     (8'd0),
    .aw_data     (64'd0),
    .cfg_lane_en ('0),
    .cfg_wfmt    (1'b0),
    .cfg_afmt    (1'b0),
    .drain_req   (1'b0),
    .drain_set   (1'b0),
    .drain_col   (7'd0),
    .drain_data  (),
    .bank_ready  (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // 10 ns shift period
  always #5 clock = ~clock;

  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0] pattern [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift: +cycles=N is needed");
    end
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9e3779b9 * (chain + 1);
    end

    // sample late in the low phase, when the lock-up latches are open, then drive the next bit
    #13;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[cycle][chain] = scan_out[chain];
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
        sent[cycle][chain] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
      #10;
    end

    // first latency at which scan_out repeats scan_in, straight or inverted, to the end of the run
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      length = -1;
      inverted = 1'b0;
      for (int latency = 1; latency + LEAST_OVERLAP <= cycles && length < 0; latency++) begin
        bit flip;
        bit match;
        flip = seen[latency][chain] ^ sent[0][chain];
        match = 1'b1;
        for (int cycle = latency; cycle < cycles && match; cycle++) begin
          match = seen[cycle][chain] == (sent[cycle - latency][chain] ^ flip);
        end
        if (match) begin
          length = latency;
          inverted = flip;
        end
      end
      if (length < 0) begin
        $display("scan_shift: chain %0d no shift within %0d cycles", chain, cycles);
      end else begin
        $display("scan_shift: chain %0d length %0d inverted %0d", chain, length, inverted);
      end
    end
    $finish;
  end

endmodule
