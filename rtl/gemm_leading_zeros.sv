module gemm_leading_zeros (
  input  logic [31:0] value,
  output logic [4:0]  count,
  output logic        zero
);

  for (genvar level = 1; level <= 5; level++) begin : stage
    localparam int NODES = 32 >> level;

    logic [NODES-1:0]       valid;
    logic [NODES*level-1:0] counts;

    for (genvar n = 0; n < NODES; n++) begin : node
      if (level == 1) begin : leaf
        assign valid[n] = value[2*n+1] | value[2*n];
        assign counts[n] = ~value[2*n+1];
      end else begin : merge
        logic             high_valid;
        logic [level-2:0] high_count;
        logic [level-2:0] low_count;

        assign high_valid = stage[level-1].valid[2*n+1];
        assign high_count = stage[level-1].counts[(2*n+1)*(level-1) +: level-1];
        assign low_count = stage[level-1].counts[2*n*(level-1) +: level-1];
        assign valid[n] = high_valid | stage[level-1].valid[2*n];
        assign counts[n*level +: level] = high_valid ? {1'b0, high_count} : {1'b1, low_count};
      end
    end
  end

  assign count = stage[5].counts;
  assign zero = ~stage[5].valid[0];

endmodule
