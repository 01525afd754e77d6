include = "signoff/gemm_tile.limits.toml"
design = "designs/gemm_tile.json"

# the routed tile: base, or the variant of an ECO (split after make tile-eco-split)
[vars]
variant = "split"

[files]
synth = "build/flow/gemm_tile/results/asap7/gemm_tile/base/1_2_yosys.v"
odb = "build/flow/gemm_tile/results/asap7/gemm_tile/$variant/6_final.odb"
gds = "build/flow/gemm_tile/results/asap7/gemm_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemm_tile.shift.sdc"]

# tile pin budgets: the top takes 60% of the period on each side of a tile pin
# In shift, scan_out moves at the falling edge behind its lock-up latch, so its budget is 60% of half a
# period. That is the shift-mode default, and the other shift-mode outputs are held to the full 6 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "drain_data*"
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "bank_ready"
modes = ["shift"]
output_ns = [0.0, 6.0]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a DLLx1 lock-up latch, open while clk_core is low, so that scan_out gives the next tile half a shift period of hold margin"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"

# feed points where the top grid M7 straps cross the tile M6 supply pins (flow/gemm_tile/power_sources.tcl)
[power]
sources.VDD = [
    ["M6", 2.272, 125.637], ["M6", 13.072, 125.637], ["M6", 23.872, 125.637], ["M6", 34.672, 125.637],
    ["M6", 45.472, 125.637], ["M6", 56.272, 125.637], ["M6", 67.072, 125.637], ["M6", 77.872, 125.637],
    ["M6", 88.672, 125.637], ["M6", 99.472, 125.637], ["M6", 2.272, 122.937], ["M6", 13.072, 122.937],
    ["M6", 23.872, 122.937], ["M6", 34.672, 122.937], ["M6", 45.472, 122.937], ["M6", 56.272, 122.937],
    ["M6", 67.072, 122.937], ["M6", 77.872, 122.937], ["M6", 88.672, 122.937], ["M6", 99.472, 122.937],
    ["M6", 2.272, 120.237], ["M6", 13.072, 120.237], ["M6", 23.872, 120.237], ["M6", 34.672, 120.237],
    ["M6", 45.472, 120.237], ["M6", 56.272, 120.237], ["M6", 67.072, 120.237], ["M6", 77.872, 120.237],
    ["M6", 88.672, 120.237], ["M6", 99.472, 120.237], ["M6", 2.272, 117.537], ["M6", 13.072, 117.537],
    ["M6", 23.872, 117.537], ["M6", 34.672, 117.537], ["M6", 45.472, 117.537], ["M6", 56.272, 117.537],
    ["M6", 67.072, 117.537], ["M6", 77.872, 117.537], ["M6", 88.672, 117.537], ["M6", 99.472, 117.537],
    ["M6", 2.272, 114.837], ["M6", 13.072, 114.837], ["M6", 23.872, 114.837], ["M6", 34.672, 114.837],
    ["M6", 45.472, 114.837], ["M6", 56.272, 114.837], ["M6", 67.072, 114.837], ["M6", 77.872, 114.837],
    ["M6", 88.672, 114.837], ["M6", 99.472, 114.837], ["M6", 2.272, 112.137], ["M6", 13.072, 112.137],
    ["M6", 23.872, 112.137], ["M6", 34.672, 112.137], ["M6", 45.472, 112.137], ["M6", 56.272, 112.137],
    ["M6", 67.072, 112.137], ["M6", 77.872, 112.137], ["M6", 88.672, 112.137], ["M6", 99.472, 112.137],
    ["M6", 2.272, 109.437], ["M6", 13.072, 109.437], ["M6", 23.872, 109.437], ["M6", 34.672, 109.437],
    ["M6", 45.472, 109.437], ["M6", 56.272, 109.437], ["M6", 67.072, 109.437], ["M6", 77.872, 109.437],
    ["M6", 88.672, 109.437], ["M6", 99.472, 109.437], ["M6", 2.272, 106.737], ["M6", 13.072, 106.737],
    ["M6", 23.872, 106.737], ["M6", 34.672, 106.737], ["M6", 45.472, 106.737], ["M6", 56.272, 106.737],
    ["M6", 67.072, 106.737], ["M6", 77.872, 106.737], ["M6", 88.672, 106.737], ["M6", 99.472, 106.737],
    ["M6", 2.272, 104.037], ["M6", 13.072, 104.037], ["M6", 23.872, 104.037], ["M6", 34.672, 104.037],
    ["M6", 45.472, 104.037], ["M6", 56.272, 104.037], ["M6", 67.072, 104.037], ["M6", 77.872, 104.037],
    ["M6", 88.672, 104.037], ["M6", 99.472, 104.037], ["M6", 2.272, 101.337], ["M6", 13.072, 101.337],
    ["M6", 23.872, 101.337], ["M6", 34.672, 101.337], ["M6", 45.472, 101.337], ["M6", 56.272, 101.337],
    ["M6", 67.072, 101.337], ["M6", 77.872, 101.337], ["M6", 88.672, 101.337], ["M6", 99.472, 101.337],
    ["M6", 2.272, 98.637], ["M6", 13.072, 98.637], ["M6", 23.872, 98.637], ["M6", 34.672, 98.637],
    ["M6", 45.472, 98.637], ["M6", 56.272, 98.637], ["M6", 67.072, 98.637], ["M6", 77.872, 98.637],
    ["M6", 88.672, 98.637], ["M6", 99.472, 98.637], ["M6", 2.272, 95.937], ["M6", 13.072, 95.937],
    ["M6", 23.872, 95.937], ["M6", 34.672, 95.937], ["M6", 45.472, 95.937], ["M6", 56.272, 95.937],
    ["M6", 67.072, 95.937], ["M6", 77.872, 95.937], ["M6", 88.672, 95.937], ["M6", 99.472, 95.937],
    ["M6", 2.272, 93.237], ["M6", 13.072, 93.237], ["M6", 23.872, 93.237], ["M6", 34.672, 93.237],
    ["M6", 45.472, 93.237], ["M6", 56.272, 93.237], ["M6", 67.072, 93.237], ["M6", 77.872, 93.237],
    ["M6", 88.672, 93.237], ["M6", 99.472, 93.237], ["M6", 2.272, 90.537], ["M6", 13.072, 90.537],
    ["M6", 23.872, 90.537], ["M6", 34.672, 90.537], ["M6", 45.472, 90.537], ["M6", 56.272, 90.537],
    ["M6", 67.072, 90.537], ["M6", 77.872, 90.537], ["M6", 88.672, 90.537], ["M6", 99.472, 90.537],
    ["M6", 2.272, 87.837], ["M6", 13.072, 87.837], ["M6", 23.872, 87.837], ["M6", 34.672, 87.837],
    ["M6", 45.472, 87.837], ["M6", 56.272, 87.837], ["M6", 67.072, 87.837], ["M6", 77.872, 87.837],
    ["M6", 88.672, 87.837], ["M6", 99.472, 87.837], ["M6", 2.272, 85.137], ["M6", 13.072, 85.137],
    ["M6", 23.872, 85.137], ["M6", 34.672, 85.137], ["M6", 45.472, 85.137], ["M6", 56.272, 85.137],
    ["M6", 67.072, 85.137], ["M6", 77.872, 85.137], ["M6", 88.672, 85.137], ["M6", 99.472, 85.137],
    ["M6", 2.272, 82.437], ["M6", 13.072, 82.437], ["M6", 23.872, 82.437], ["M6", 34.672, 82.437],
    ["M6", 45.472, 82.437], ["M6", 56.272, 82.437], ["M6", 67.072, 82.437], ["M6", 77.872, 82.437],
    ["M6", 88.672, 82.437], ["M6", 99.472, 82.437], ["M6", 2.272, 79.737], ["M6", 13.072, 79.737],
    ["M6", 23.872, 79.737], ["M6", 34.672, 79.737], ["M6", 45.472, 79.737], ["M6", 56.272, 79.737],
    ["M6", 67.072, 79.737], ["M6", 77.872, 79.737], ["M6", 88.672, 79.737], ["M6", 99.472, 79.737],
    ["M6", 2.272, 77.037], ["M6", 13.072, 77.037], ["M6", 23.872, 77.037], ["M6", 34.672, 77.037],
    ["M6", 45.472, 77.037], ["M6", 56.272, 77.037], ["M6", 67.072, 77.037], ["M6", 77.872, 77.037],
    ["M6", 88.672, 77.037], ["M6", 99.472, 77.037], ["M6", 2.272, 74.337], ["M6", 13.072, 74.337],
    ["M6", 23.872, 74.337], ["M6", 34.672, 74.337], ["M6", 45.472, 74.337], ["M6", 56.272, 74.337],
    ["M6", 67.072, 74.337], ["M6", 77.872, 74.337], ["M6", 88.672, 74.337], ["M6", 99.472, 74.337],
    ["M6", 2.272, 71.637], ["M6", 13.072, 71.637], ["M6", 23.872, 71.637], ["M6", 34.672, 71.637],
    ["M6", 45.472, 71.637], ["M6", 56.272, 71.637], ["M6", 67.072, 71.637], ["M6", 77.872, 71.637],
    ["M6", 88.672, 71.637], ["M6", 99.472, 71.637], ["M6", 2.272, 68.937], ["M6", 13.072, 68.937],
    ["M6", 23.872, 68.937], ["M6", 34.672, 68.937], ["M6", 45.472, 68.937], ["M6", 56.272, 68.937],
    ["M6", 67.072, 68.937], ["M6", 77.872, 68.937], ["M6", 88.672, 68.937], ["M6", 99.472, 68.937],
    ["M6", 2.272, 66.237], ["M6", 13.072, 66.237], ["M6", 23.872, 66.237], ["M6", 34.672, 66.237],
    ["M6", 45.472, 66.237], ["M6", 56.272, 66.237], ["M6", 67.072, 66.237], ["M6", 77.872, 66.237],
    ["M6", 88.672, 66.237], ["M6", 99.472, 66.237], ["M6", 2.272, 63.537], ["M6", 13.072, 63.537],
    ["M6", 23.872, 63.537], ["M6", 34.672, 63.537], ["M6", 45.472, 63.537], ["M6", 56.272, 63.537],
    ["M6", 67.072, 63.537], ["M6", 77.872, 63.537], ["M6", 88.672, 63.537], ["M6", 99.472, 63.537],
    ["M6", 2.272, 60.837], ["M6", 13.072, 60.837], ["M6", 23.872, 60.837], ["M6", 34.672, 60.837],
    ["M6", 45.472, 60.837], ["M6", 56.272, 60.837], ["M6", 67.072, 60.837], ["M6", 77.872, 60.837],
    ["M6", 88.672, 60.837], ["M6", 99.472, 60.837], ["M6", 2.272, 58.137], ["M6", 13.072, 58.137],
    ["M6", 23.872, 58.137], ["M6", 34.672, 58.137], ["M6", 45.472, 58.137], ["M6", 56.272, 58.137],
    ["M6", 67.072, 58.137], ["M6", 77.872, 58.137], ["M6", 88.672, 58.137], ["M6", 99.472, 58.137],
    ["M6", 2.272, 55.437], ["M6", 13.072, 55.437], ["M6", 23.872, 55.437], ["M6", 34.672, 55.437],
    ["M6", 45.472, 55.437], ["M6", 56.272, 55.437], ["M6", 67.072, 55.437], ["M6", 77.872, 55.437],
    ["M6", 88.672, 55.437], ["M6", 99.472, 55.437], ["M6", 2.272, 52.737], ["M6", 13.072, 52.737],
    ["M6", 23.872, 52.737], ["M6", 34.672, 52.737], ["M6", 45.472, 52.737], ["M6", 56.272, 52.737],
    ["M6", 67.072, 52.737], ["M6", 77.872, 52.737], ["M6", 88.672, 52.737], ["M6", 99.472, 52.737],
    ["M6", 2.272, 50.037], ["M6", 13.072, 50.037], ["M6", 23.872, 50.037], ["M6", 34.672, 50.037],
    ["M6", 45.472, 50.037], ["M6", 56.272, 50.037], ["M6", 67.072, 50.037], ["M6", 77.872, 50.037],
    ["M6", 88.672, 50.037], ["M6", 99.472, 50.037], ["M6", 2.272, 47.337], ["M6", 13.072, 47.337],
    ["M6", 23.872, 47.337], ["M6", 34.672, 47.337], ["M6", 45.472, 47.337], ["M6", 56.272, 47.337],
    ["M6", 67.072, 47.337], ["M6", 77.872, 47.337], ["M6", 88.672, 47.337], ["M6", 99.472, 47.337],
    ["M6", 2.272, 44.637], ["M6", 13.072, 44.637], ["M6", 23.872, 44.637], ["M6", 34.672, 44.637],
    ["M6", 45.472, 44.637], ["M6", 56.272, 44.637], ["M6", 67.072, 44.637], ["M6", 77.872, 44.637],
    ["M6", 88.672, 44.637], ["M6", 99.472, 44.637], ["M6", 2.272, 41.937], ["M6", 13.072, 41.937],
    ["M6", 23.872, 41.937], ["M6", 34.672, 41.937], ["M6", 45.472, 41.937], ["M6", 56.272, 41.937],
    ["M6", 67.072, 41.937], ["M6", 77.872, 41.937], ["M6", 88.672, 41.937], ["M6", 99.472, 41.937],
    ["M6", 2.272, 39.237], ["M6", 13.072, 39.237], ["M6", 23.872, 39.237], ["M6", 34.672, 39.237],
    ["M6", 45.472, 39.237], ["M6", 56.272, 39.237], ["M6", 67.072, 39.237], ["M6", 77.872, 39.237],
    ["M6", 88.672, 39.237], ["M6", 99.472, 39.237], ["M6", 2.272, 36.537], ["M6", 13.072, 36.537],
    ["M6", 23.872, 36.537], ["M6", 34.672, 36.537], ["M6", 45.472, 36.537], ["M6", 56.272, 36.537],
    ["M6", 67.072, 36.537], ["M6", 77.872, 36.537], ["M6", 88.672, 36.537], ["M6", 99.472, 36.537],
    ["M6", 2.272, 33.837], ["M6", 13.072, 33.837], ["M6", 23.872, 33.837], ["M6", 34.672, 33.837],
    ["M6", 45.472, 33.837], ["M6", 56.272, 33.837], ["M6", 67.072, 33.837], ["M6", 77.872, 33.837],
    ["M6", 88.672, 33.837], ["M6", 99.472, 33.837], ["M6", 2.272, 31.137], ["M6", 13.072, 31.137],
    ["M6", 23.872, 31.137], ["M6", 34.672, 31.137], ["M6", 45.472, 31.137], ["M6", 56.272, 31.137],
    ["M6", 67.072, 31.137], ["M6", 77.872, 31.137], ["M6", 88.672, 31.137], ["M6", 99.472, 31.137],
    ["M6", 2.272, 28.437], ["M6", 13.072, 28.437], ["M6", 23.872, 28.437], ["M6", 34.672, 28.437],
    ["M6", 45.472, 28.437], ["M6", 56.272, 28.437], ["M6", 67.072, 28.437], ["M6", 77.872, 28.437],
    ["M6", 88.672, 28.437], ["M6", 99.472, 28.437], ["M6", 2.272, 25.737], ["M6", 13.072, 25.737],
    ["M6", 23.872, 25.737], ["M6", 34.672, 25.737], ["M6", 45.472, 25.737], ["M6", 56.272, 25.737],
    ["M6", 67.072, 25.737], ["M6", 77.872, 25.737], ["M6", 88.672, 25.737], ["M6", 99.472, 25.737],
    ["M6", 2.272, 23.037], ["M6", 13.072, 23.037], ["M6", 23.872, 23.037], ["M6", 34.672, 23.037],
    ["M6", 45.472, 23.037], ["M6", 56.272, 23.037], ["M6", 67.072, 23.037], ["M6", 77.872, 23.037],
    ["M6", 88.672, 23.037], ["M6", 99.472, 23.037], ["M6", 2.272, 20.337], ["M6", 13.072, 20.337],
    ["M6", 23.872, 20.337], ["M6", 34.672, 20.337], ["M6", 45.472, 20.337], ["M6", 56.272, 20.337],
    ["M6", 67.072, 20.337], ["M6", 77.872, 20.337], ["M6", 88.672, 20.337], ["M6", 99.472, 20.337],
    ["M6", 2.272, 17.637], ["M6", 13.072, 17.637], ["M6", 23.872, 17.637], ["M6", 34.672, 17.637],
    ["M6", 45.472, 17.637], ["M6", 56.272, 17.637], ["M6", 67.072, 17.637], ["M6", 77.872, 17.637],
    ["M6", 88.672, 17.637], ["M6", 99.472, 17.637], ["M6", 2.272, 14.937], ["M6", 13.072, 14.937],
    ["M6", 23.872, 14.937], ["M6", 34.672, 14.937], ["M6", 45.472, 14.937], ["M6", 56.272, 14.937],
    ["M6", 67.072, 14.937], ["M6", 77.872, 14.937], ["M6", 88.672, 14.937], ["M6", 99.472, 14.937],
    ["M6", 2.272, 12.237], ["M6", 13.072, 12.237], ["M6", 23.872, 12.237], ["M6", 34.672, 12.237],
    ["M6", 45.472, 12.237], ["M6", 56.272, 12.237], ["M6", 67.072, 12.237], ["M6", 77.872, 12.237],
    ["M6", 88.672, 12.237], ["M6", 99.472, 12.237], ["M6", 2.272, 9.537], ["M6", 13.072, 9.537],
    ["M6", 23.872, 9.537], ["M6", 34.672, 9.537], ["M6", 45.472, 9.537], ["M6", 56.272, 9.537],
    ["M6", 67.072, 9.537], ["M6", 77.872, 9.537], ["M6", 88.672, 9.537], ["M6", 99.472, 9.537],
    ["M6", 2.272, 6.837], ["M6", 13.072, 6.837], ["M6", 23.872, 6.837], ["M6", 34.672, 6.837],
    ["M6", 45.472, 6.837], ["M6", 56.272, 6.837], ["M6", 67.072, 6.837], ["M6", 77.872, 6.837],
    ["M6", 88.672, 6.837], ["M6", 99.472, 6.837], ["M6", 2.272, 4.137], ["M6", 13.072, 4.137],
    ["M6", 23.872, 4.137], ["M6", 34.672, 4.137], ["M6", 45.472, 4.137], ["M6", 56.272, 4.137],
    ["M6", 67.072, 4.137], ["M6", 77.872, 4.137], ["M6", 88.672, 4.137], ["M6", 99.472, 4.137],
    ["M6", 2.272, 1.437], ["M6", 13.072, 1.437], ["M6", 23.872, 1.437], ["M6", 34.672, 1.437],
    ["M6", 45.472, 1.437], ["M6", 56.272, 1.437], ["M6", 67.072, 1.437], ["M6", 77.872, 1.437],
    ["M6", 88.672, 1.437], ["M6", 99.472, 1.437],
]
sources.VSS = [
    ["M6", 7.672, 127.953], ["M6", 18.472, 127.953], ["M6", 29.272, 127.953], ["M6", 40.072, 127.953],
    ["M6", 50.872, 127.953], ["M6", 61.672, 127.953], ["M6", 72.472, 127.953], ["M6", 83.272, 127.953],
    ["M6", 94.072, 127.953], ["M6", 104.872, 127.953], ["M6", 7.672, 125.253], ["M6", 18.472, 125.253],
    ["M6", 29.272, 125.253], ["M6", 40.072, 125.253], ["M6", 50.872, 125.253], ["M6", 61.672, 125.253],
    ["M6", 72.472, 125.253], ["M6", 83.272, 125.253], ["M6", 94.072, 125.253], ["M6", 104.872, 125.253],
    ["M6", 7.672, 122.553], ["M6", 18.472, 122.553], ["M6", 29.272, 122.553], ["M6", 40.072, 122.553],
    ["M6", 50.872, 122.553], ["M6", 61.672, 122.553], ["M6", 72.472, 122.553], ["M6", 83.272, 122.553],
    ["M6", 94.072, 122.553], ["M6", 104.872, 122.553], ["M6", 7.672, 119.853], ["M6", 18.472, 119.853],
    ["M6", 29.272, 119.853], ["M6", 40.072, 119.853], ["M6", 50.872, 119.853], ["M6", 61.672, 119.853],
    ["M6", 72.472, 119.853], ["M6", 83.272, 119.853], ["M6", 94.072, 119.853], ["M6", 104.872, 119.853],
    ["M6", 7.672, 117.153], ["M6", 18.472, 117.153], ["M6", 29.272, 117.153], ["M6", 40.072, 117.153],
    ["M6", 50.872, 117.153], ["M6", 61.672, 117.153], ["M6", 72.472, 117.153], ["M6", 83.272, 117.153],
    ["M6", 94.072, 117.153], ["M6", 104.872, 117.153], ["M6", 7.672, 114.453], ["M6", 18.472, 114.453],
    ["M6", 29.272, 114.453], ["M6", 40.072, 114.453], ["M6", 50.872, 114.453], ["M6", 61.672, 114.453],
    ["M6", 72.472, 114.453], ["M6", 83.272, 114.453], ["M6", 94.072, 114.453], ["M6", 104.872, 114.453],
    ["M6", 7.672, 111.753], ["M6", 18.472, 111.753], ["M6", 29.272, 111.753], ["M6", 40.072, 111.753],
    ["M6", 50.872, 111.753], ["M6", 61.672, 111.753], ["M6", 72.472, 111.753], ["M6", 83.272, 111.753],
    ["M6", 94.072, 111.753], ["M6", 104.872, 111.753], ["M6", 7.672, 109.053], ["M6", 18.472, 109.053],
    ["M6", 29.272, 109.053], ["M6", 40.072, 109.053], ["M6", 50.872, 109.053], ["M6", 61.672, 109.053],
    ["M6", 72.472, 109.053], ["M6", 83.272, 109.053], ["M6", 94.072, 109.053], ["M6", 104.872, 109.053],
    ["M6", 7.672, 106.353], ["M6", 18.472, 106.353], ["M6", 29.272, 106.353], ["M6", 40.072, 106.353],
    ["M6", 50.872, 106.353], ["M6", 61.672, 106.353], ["M6", 72.472, 106.353], ["M6", 83.272, 106.353],
    ["M6", 94.072, 106.353], ["M6", 104.872, 106.353], ["M6", 7.672, 103.653], ["M6", 18.472, 103.653],
    ["M6", 29.272, 103.653], ["M6", 40.072, 103.653], ["M6", 50.872, 103.653], ["M6", 61.672, 103.653],
    ["M6", 72.472, 103.653], ["M6", 83.272, 103.653], ["M6", 94.072, 103.653], ["M6", 104.872, 103.653],
    ["M6", 7.672, 100.953], ["M6", 18.472, 100.953], ["M6", 29.272, 100.953], ["M6", 40.072, 100.953],
    ["M6", 50.872, 100.953], ["M6", 61.672, 100.953], ["M6", 72.472, 100.953], ["M6", 83.272, 100.953],
    ["M6", 94.072, 100.953], ["M6", 104.872, 100.953], ["M6", 7.672, 98.253], ["M6", 18.472, 98.253],
    ["M6", 29.272, 98.253], ["M6", 40.072, 98.253], ["M6", 50.872, 98.253], ["M6", 61.672, 98.253],
    ["M6", 72.472, 98.253], ["M6", 83.272, 98.253], ["M6", 94.072, 98.253], ["M6", 104.872, 98.253],
    ["M6", 7.672, 95.553], ["M6", 18.472, 95.553], ["M6", 29.272, 95.553], ["M6", 40.072, 95.553],
    ["M6", 50.872, 95.553], ["M6", 61.672, 95.553], ["M6", 72.472, 95.553], ["M6", 83.272, 95.553],
    ["M6", 94.072, 95.553], ["M6", 104.872, 95.553], ["M6", 7.672, 92.853], ["M6", 18.472, 92.853],
    ["M6", 29.272, 92.853], ["M6", 40.072, 92.853], ["M6", 50.872, 92.853], ["M6", 61.672, 92.853],
    ["M6", 72.472, 92.853], ["M6", 83.272, 92.853], ["M6", 94.072, 92.853], ["M6", 104.872, 92.853],
    ["M6", 7.672, 90.153], ["M6", 18.472, 90.153], ["M6", 29.272, 90.153], ["M6", 40.072, 90.153],
    ["M6", 50.872, 90.153], ["M6", 61.672, 90.153], ["M6", 72.472, 90.153], ["M6", 83.272, 90.153],
    ["M6", 94.072, 90.153], ["M6", 104.872, 90.153], ["M6", 7.672, 87.453], ["M6", 18.472, 87.453],
    ["M6", 29.272, 87.453], ["M6", 40.072, 87.453], ["M6", 50.872, 87.453], ["M6", 61.672, 87.453],
    ["M6", 72.472, 87.453], ["M6", 83.272, 87.453], ["M6", 94.072, 87.453], ["M6", 104.872, 87.453],
    ["M6", 7.672, 84.753], ["M6", 18.472, 84.753], ["M6", 29.272, 84.753], ["M6", 40.072, 84.753],
    ["M6", 50.872, 84.753], ["M6", 61.672, 84.753], ["M6", 72.472, 84.753], ["M6", 83.272, 84.753],
    ["M6", 94.072, 84.753], ["M6", 104.872, 84.753], ["M6", 7.672, 82.053], ["M6", 18.472, 82.053],
    ["M6", 29.272, 82.053], ["M6", 40.072, 82.053], ["M6", 50.872, 82.053], ["M6", 61.672, 82.053],
    ["M6", 72.472, 82.053], ["M6", 83.272, 82.053], ["M6", 94.072, 82.053], ["M6", 104.872, 82.053],
    ["M6", 7.672, 79.353], ["M6", 18.472, 79.353], ["M6", 29.272, 79.353], ["M6", 40.072, 79.353],
    ["M6", 50.872, 79.353], ["M6", 61.672, 79.353], ["M6", 72.472, 79.353], ["M6", 83.272, 79.353],
    ["M6", 94.072, 79.353], ["M6", 104.872, 79.353], ["M6", 7.672, 76.653], ["M6", 18.472, 76.653],
    ["M6", 29.272, 76.653], ["M6", 40.072, 76.653], ["M6", 50.872, 76.653], ["M6", 61.672, 76.653],
    ["M6", 72.472, 76.653], ["M6", 83.272, 76.653], ["M6", 94.072, 76.653], ["M6", 104.872, 76.653],
    ["M6", 7.672, 73.953], ["M6", 18.472, 73.953], ["M6", 29.272, 73.953], ["M6", 40.072, 73.953],
    ["M6", 50.872, 73.953], ["M6", 61.672, 73.953], ["M6", 72.472, 73.953], ["M6", 83.272, 73.953],
    ["M6", 94.072, 73.953], ["M6", 104.872, 73.953], ["M6", 7.672, 71.253], ["M6", 18.472, 71.253],
    ["M6", 29.272, 71.253], ["M6", 40.072, 71.253], ["M6", 50.872, 71.253], ["M6", 61.672, 71.253],
    ["M6", 72.472, 71.253], ["M6", 83.272, 71.253], ["M6", 94.072, 71.253], ["M6", 104.872, 71.253],
    ["M6", 7.672, 68.553], ["M6", 18.472, 68.553], ["M6", 29.272, 68.553], ["M6", 40.072, 68.553],
    ["M6", 50.872, 68.553], ["M6", 61.672, 68.553], ["M6", 72.472, 68.553], ["M6", 83.272, 68.553],
    ["M6", 94.072, 68.553], ["M6", 104.872, 68.553], ["M6", 7.672, 65.853], ["M6", 18.472, 65.853],
    ["M6", 29.272, 65.853], ["M6", 40.072, 65.853], ["M6", 50.872, 65.853], ["M6", 61.672, 65.853],
    ["M6", 72.472, 65.853], ["M6", 83.272, 65.853], ["M6", 94.072, 65.853], ["M6", 104.872, 65.853],
    ["M6", 7.672, 63.153], ["M6", 18.472, 63.153], ["M6", 29.272, 63.153], ["M6", 40.072, 63.153],
    ["M6", 50.872, 63.153], ["M6", 61.672, 63.153], ["M6", 72.472, 63.153], ["M6", 83.272, 63.153],
    ["M6", 94.072, 63.153], ["M6", 104.872, 63.153], ["M6", 7.672, 60.453], ["M6", 18.472, 60.453],
    ["M6", 29.272, 60.453], ["M6", 40.072, 60.453], ["M6", 50.872, 60.453], ["M6", 61.672, 60.453],
    ["M6", 72.472, 60.453], ["M6", 83.272, 60.453], ["M6", 94.072, 60.453], ["M6", 104.872, 60.453],
    ["M6", 7.672, 57.753], ["M6", 18.472, 57.753], ["M6", 29.272, 57.753], ["M6", 40.072, 57.753],
    ["M6", 50.872, 57.753], ["M6", 61.672, 57.753], ["M6", 72.472, 57.753], ["M6", 83.272, 57.753],
    ["M6", 94.072, 57.753], ["M6", 104.872, 57.753], ["M6", 7.672, 55.053], ["M6", 18.472, 55.053],
    ["M6", 29.272, 55.053], ["M6", 40.072, 55.053], ["M6", 50.872, 55.053], ["M6", 61.672, 55.053],
    ["M6", 72.472, 55.053], ["M6", 83.272, 55.053], ["M6", 94.072, 55.053], ["M6", 104.872, 55.053],
    ["M6", 7.672, 52.353], ["M6", 18.472, 52.353], ["M6", 29.272, 52.353], ["M6", 40.072, 52.353],
    ["M6", 50.872, 52.353], ["M6", 61.672, 52.353], ["M6", 72.472, 52.353], ["M6", 83.272, 52.353],
    ["M6", 94.072, 52.353], ["M6", 104.872, 52.353], ["M6", 7.672, 49.653], ["M6", 18.472, 49.653],
    ["M6", 29.272, 49.653], ["M6", 40.072, 49.653], ["M6", 50.872, 49.653], ["M6", 61.672, 49.653],
    ["M6", 72.472, 49.653], ["M6", 83.272, 49.653], ["M6", 94.072, 49.653], ["M6", 104.872, 49.653],
    ["M6", 7.672, 46.953], ["M6", 18.472, 46.953], ["M6", 29.272, 46.953], ["M6", 40.072, 46.953],
    ["M6", 50.872, 46.953], ["M6", 61.672, 46.953], ["M6", 72.472, 46.953], ["M6", 83.272, 46.953],
    ["M6", 94.072, 46.953], ["M6", 104.872, 46.953], ["M6", 7.672, 44.253], ["M6", 18.472, 44.253],
    ["M6", 29.272, 44.253], ["M6", 40.072, 44.253], ["M6", 50.872, 44.253], ["M6", 61.672, 44.253],
    ["M6", 72.472, 44.253], ["M6", 83.272, 44.253], ["M6", 94.072, 44.253], ["M6", 104.872, 44.253],
    ["M6", 7.672, 41.553], ["M6", 18.472, 41.553], ["M6", 29.272, 41.553], ["M6", 40.072, 41.553],
    ["M6", 50.872, 41.553], ["M6", 61.672, 41.553], ["M6", 72.472, 41.553], ["M6", 83.272, 41.553],
    ["M6", 94.072, 41.553], ["M6", 104.872, 41.553], ["M6", 7.672, 38.853], ["M6", 18.472, 38.853],
    ["M6", 29.272, 38.853], ["M6", 40.072, 38.853], ["M6", 50.872, 38.853], ["M6", 61.672, 38.853],
    ["M6", 72.472, 38.853], ["M6", 83.272, 38.853], ["M6", 94.072, 38.853], ["M6", 104.872, 38.853],
    ["M6", 7.672, 36.153], ["M6", 18.472, 36.153], ["M6", 29.272, 36.153], ["M6", 40.072, 36.153],
    ["M6", 50.872, 36.153], ["M6", 61.672, 36.153], ["M6", 72.472, 36.153], ["M6", 83.272, 36.153],
    ["M6", 94.072, 36.153], ["M6", 104.872, 36.153], ["M6", 7.672, 33.453], ["M6", 18.472, 33.453],
    ["M6", 29.272, 33.453], ["M6", 40.072, 33.453], ["M6", 50.872, 33.453], ["M6", 61.672, 33.453],
    ["M6", 72.472, 33.453], ["M6", 83.272, 33.453], ["M6", 94.072, 33.453], ["M6", 104.872, 33.453],
    ["M6", 7.672, 30.753], ["M6", 18.472, 30.753], ["M6", 29.272, 30.753], ["M6", 40.072, 30.753],
    ["M6", 50.872, 30.753], ["M6", 61.672, 30.753], ["M6", 72.472, 30.753], ["M6", 83.272, 30.753],
    ["M6", 94.072, 30.753], ["M6", 104.872, 30.753], ["M6", 7.672, 28.053], ["M6", 18.472, 28.053],
    ["M6", 29.272, 28.053], ["M6", 40.072, 28.053], ["M6", 50.872, 28.053], ["M6", 61.672, 28.053],
    ["M6", 72.472, 28.053], ["M6", 83.272, 28.053], ["M6", 94.072, 28.053], ["M6", 104.872, 28.053],
    ["M6", 7.672, 25.353], ["M6", 18.472, 25.353], ["M6", 29.272, 25.353], ["M6", 40.072, 25.353],
    ["M6", 50.872, 25.353], ["M6", 61.672, 25.353], ["M6", 72.472, 25.353], ["M6", 83.272, 25.353],
    ["M6", 94.072, 25.353], ["M6", 104.872, 25.353], ["M6", 7.672, 22.653], ["M6", 18.472, 22.653],
    ["M6", 29.272, 22.653], ["M6", 40.072, 22.653], ["M6", 50.872, 22.653], ["M6", 61.672, 22.653],
    ["M6", 72.472, 22.653], ["M6", 83.272, 22.653], ["M6", 94.072, 22.653], ["M6", 104.872, 22.653],
    ["M6", 7.672, 19.953], ["M6", 18.472, 19.953], ["M6", 29.272, 19.953], ["M6", 40.072, 19.953],
    ["M6", 50.872, 19.953], ["M6", 61.672, 19.953], ["M6", 72.472, 19.953], ["M6", 83.272, 19.953],
    ["M6", 94.072, 19.953], ["M6", 104.872, 19.953], ["M6", 7.672, 17.253], ["M6", 18.472, 17.253],
    ["M6", 29.272, 17.253], ["M6", 40.072, 17.253], ["M6", 50.872, 17.253], ["M6", 61.672, 17.253],
    ["M6", 72.472, 17.253], ["M6", 83.272, 17.253], ["M6", 94.072, 17.253], ["M6", 104.872, 17.253],
    ["M6", 7.672, 14.553], ["M6", 18.472, 14.553], ["M6", 29.272, 14.553], ["M6", 40.072, 14.553],
    ["M6", 50.872, 14.553], ["M6", 61.672, 14.553], ["M6", 72.472, 14.553], ["M6", 83.272, 14.553],
    ["M6", 94.072, 14.553], ["M6", 104.872, 14.553], ["M6", 7.672, 11.853], ["M6", 18.472, 11.853],
    ["M6", 29.272, 11.853], ["M6", 40.072, 11.853], ["M6", 50.872, 11.853], ["M6", 61.672, 11.853],
    ["M6", 72.472, 11.853], ["M6", 83.272, 11.853], ["M6", 94.072, 11.853], ["M6", 104.872, 11.853],
    ["M6", 7.672, 9.153], ["M6", 18.472, 9.153], ["M6", 29.272, 9.153], ["M6", 40.072, 9.153],
    ["M6", 50.872, 9.153], ["M6", 61.672, 9.153], ["M6", 72.472, 9.153], ["M6", 83.272, 9.153],
    ["M6", 94.072, 9.153], ["M6", 104.872, 9.153], ["M6", 7.672, 6.453], ["M6", 18.472, 6.453],
    ["M6", 29.272, 6.453], ["M6", 40.072, 6.453], ["M6", 50.872, 6.453], ["M6", 61.672, 6.453],
    ["M6", 72.472, 6.453], ["M6", 83.272, 6.453], ["M6", 94.072, 6.453], ["M6", 104.872, 6.453],
    ["M6", 7.672, 3.753], ["M6", 18.472, 3.753], ["M6", 29.272, 3.753], ["M6", 40.072, 3.753],
    ["M6", 50.872, 3.753], ["M6", 61.672, 3.753], ["M6", 72.472, 3.753], ["M6", 83.272, 3.753],
    ["M6", 94.072, 3.753], ["M6", 104.872, 3.753], ["M6", 7.672, 1.053], ["M6", 18.472, 1.053],
    ["M6", 29.272, 1.053], ["M6", 40.072, 1.053], ["M6", 50.872, 1.053], ["M6", 61.672, 1.053],
    ["M6", 72.472, 1.053], ["M6", 83.272, 1.053], ["M6", 94.072, 1.053], ["M6", 104.872, 1.053],
]
