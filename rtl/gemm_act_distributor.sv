module gemm_act_distributor
  import gemm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             act_valid,
  input  logic [63:0]      act_data,
  output logic             act_ready,
  input  logic             claim_available,
  input  logic [6:0]       claim_kc_minus1,
  output logic             claim,
  input  logic             release_valid,
  input  logic             release_buf,
  output logic [1:0]       buffer_complete,
  output logic [TILES-1:0] aw_valid,
  output logic             aw_buf,
  output logic [7:0]       aw_addr,
  output logic [63:0]      aw_data
);

  // corridor stages 3 and 4, the tile input register, then the tile's write path
  localparam int LAND_DELAY = 3 + TILE_AW_LATENCY;
  localparam int TILE_BITS = $clog2(TILES);

  logic                 loading;
  logic                 load_buf;
  logic [TILE_BITS-1:0] tile_index;
  logic [7:0]           word_address;
  logic [7:0]           last_address;
  logic                 accept;
  logic                 last_word;
  logic [1:0]           buffer_busy;
  logic [2:0]           landing_count [2];

  assign act_ready = loading;
  assign accept = act_valid & loading;
  assign last_word = word_address == last_address && tile_index == TILE_BITS'(TILES - 1);
  assign claim = claim_available && !loading && !buffer_busy[load_buf];

  // batch position
  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      load_buf <= 1'b0;
      tile_index <= '0;
      word_address <= '0;
      last_address <= '0;
    end else if (claim) begin
      loading <= 1'b1;
      tile_index <= '0;
      word_address <= '0;
      last_address <= 8'(10'(claim_kc_minus1) * 10'(LANES) + 10'(LANES - 1));
    end else if (accept) begin
      if (word_address == last_address) begin
        word_address <= '0;
        tile_index <= tile_index + 1'b1;
      end else begin
        word_address <= word_address + 1'b1;
      end
      if (last_word) begin
        loading <= 1'b0;
        load_buf <= ~load_buf;
      end
    end
  end

  // write to the tiles
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        aw_valid[t] <= accept && tile_index == TILE_BITS'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    aw_buf <= load_buf;
    aw_addr <= word_address;
    aw_data <= act_data;
  end

  // buffer state
  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_busy[b] <= 1'b0;
        buffer_complete[b] <= 1'b0;
        landing_count[b] <= '0;
      end else begin
        if (claim && load_buf == 1'(b)) begin
          buffer_busy[b] <= 1'b1;
        end else if (release_valid && release_buf == 1'(b)) begin
          buffer_busy[b] <= 1'b0;
        end

        if (accept && last_word && load_buf == 1'(b)) begin
          landing_count[b] <= 3'(LAND_DELAY);
        end else if (landing_count[b] != '0) begin
          landing_count[b] <= landing_count[b] - 1'b1;
        end

        if (landing_count[b] == 3'd1) begin
          buffer_complete[b] <= 1'b1;
        end else if (release_valid && release_buf == 1'(b)) begin
          buffer_complete[b] <= 1'b0;
        end
      end
    end
  end

endmodule
