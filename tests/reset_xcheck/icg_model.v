// behavioural stand-in for the kit clock gate in the four-state check: a latch open while the
// clock is low, as the cell's own model, without its timing-check nets that Icarus leaves undriven
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
