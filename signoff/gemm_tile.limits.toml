kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_slew_ns = 0.060

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.5
clock_slew_ps = 40

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 4.0

# outline at RTL freeze: 107.352 x 128.52 um, the tile at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 13800
