include = "signoff/shingle_gemm.limits.toml"
design = "designs/shingle_gemm.json"
patience = 4

[vars]
results = "build/flow/shingle_gemm/results/asap7/shingle_gemm/base"
tile_views = "build/flow/gemm_tile/views"
tile_gds = "build/flow/gemm_tile/results/asap7/gemm_tile/split/6_final.gds"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shingle_gemm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shingle_gemm.shift.sdc"]

# budgets the locked limits leave open: the scan ports while scan_en holds them static, the streams
# and the register port in shift, and the drivers of clocks, resets and scan_en
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wt_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "gemm_tile"
lef = "$tile_views/gemm_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/gemm_tile_slow.lib", fast = "$tile_views/gemm_tile_fast.lib", typical = "$tile_views/gemm_tile_typical.lib" }
report = "build/signoff/gemm_tile/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 23 (interface document, register map: SHAPE, PASSES and LANE_EN end at bit 23, and writes to higher bits are ignored)"

[[allow]]
what = "constant_output"
names = ["reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "bits 31:25 read 0 in every register: PASSES_DONE in STATUS[31:16] counts to 256 at most, which takes bits 16 to 24 (interface document, STATUS fields)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are stitched into the nine chains after placement, behind the tiles' own chains; the RTL ties scan_out[8] low and leaves scan_in[8] unread"

# supply pads
# Pads of each rail sit on its own M9 straps at 30 um pitch, the VSS rows 15 um below the VDD rows.
# Each pad feeds five points along 12 um of the strap under its 16 um footprint.
[power]
sources.VDD = [
  ["M9", 23.04, 9.87], ["M9", 23.04, 12.87], ["M9", 23.04, 15.87], ["M9", 23.04, 18.87], ["M9", 23.04, 21.87], ["M9", 23.04, 39.87],
  ["M9", 23.04, 42.87], ["M9", 23.04, 45.87], ["M9", 23.04, 48.87], ["M9", 23.04, 51.87], ["M9", 23.04, 69.87], ["M9", 23.04, 72.87],
  ["M9", 23.04, 75.87], ["M9", 23.04, 78.87], ["M9", 23.04, 81.87], ["M9", 23.04, 99.87], ["M9", 23.04, 102.87], ["M9", 23.04, 105.87],
  ["M9", 23.04, 108.87], ["M9", 23.04, 111.87], ["M9", 23.04, 129.87], ["M9", 23.04, 132.87], ["M9", 23.04, 135.87], ["M9", 23.04, 138.87],
  ["M9", 23.04, 141.87], ["M9", 53.04, 9.87], ["M9", 53.04, 12.87], ["M9", 53.04, 15.87], ["M9", 53.04, 18.87], ["M9", 53.04, 21.87],
  ["M9", 53.04, 39.87], ["M9", 53.04, 42.87], ["M9", 53.04, 45.87], ["M9", 53.04, 48.87], ["M9", 53.04, 51.87], ["M9", 53.04, 69.87],
  ["M9", 53.04, 72.87], ["M9", 53.04, 75.87], ["M9", 53.04, 78.87], ["M9", 53.04, 81.87], ["M9", 53.04, 99.87], ["M9", 53.04, 102.87],
  ["M9", 53.04, 105.87], ["M9", 53.04, 108.87], ["M9", 53.04, 111.87], ["M9", 53.04, 129.87], ["M9", 53.04, 132.87], ["M9", 53.04, 135.87],
  ["M9", 53.04, 138.87], ["M9", 53.04, 141.87], ["M9", 83.04, 9.87], ["M9", 83.04, 12.87], ["M9", 83.04, 15.87], ["M9", 83.04, 18.87],
  ["M9", 83.04, 21.87], ["M9", 83.04, 39.87], ["M9", 83.04, 42.87], ["M9", 83.04, 45.87], ["M9", 83.04, 48.87], ["M9", 83.04, 51.87],
  ["M9", 83.04, 69.87], ["M9", 83.04, 72.87], ["M9", 83.04, 75.87], ["M9", 83.04, 78.87], ["M9", 83.04, 81.87], ["M9", 83.04, 99.87],
  ["M9", 83.04, 102.87], ["M9", 83.04, 105.87], ["M9", 83.04, 108.87], ["M9", 83.04, 111.87], ["M9", 83.04, 129.87], ["M9", 83.04, 132.87],
  ["M9", 83.04, 135.87], ["M9", 83.04, 138.87], ["M9", 83.04, 141.87], ["M9", 113.04, 9.87], ["M9", 113.04, 12.87], ["M9", 113.04, 15.87],
  ["M9", 113.04, 18.87], ["M9", 113.04, 21.87], ["M9", 113.04, 39.87], ["M9", 113.04, 42.87], ["M9", 113.04, 45.87], ["M9", 113.04, 48.87],
  ["M9", 113.04, 51.87], ["M9", 113.04, 69.87], ["M9", 113.04, 72.87], ["M9", 113.04, 75.87], ["M9", 113.04, 78.87], ["M9", 113.04, 81.87],
  ["M9", 113.04, 99.87], ["M9", 113.04, 102.87], ["M9", 113.04, 105.87], ["M9", 113.04, 108.87], ["M9", 113.04, 111.87], ["M9", 113.04, 129.87],
  ["M9", 113.04, 132.87], ["M9", 113.04, 135.87], ["M9", 113.04, 138.87], ["M9", 113.04, 141.87], ["M9", 143.04, 9.87], ["M9", 143.04, 12.87],
  ["M9", 143.04, 15.87], ["M9", 143.04, 18.87], ["M9", 143.04, 21.87], ["M9", 143.04, 39.87], ["M9", 143.04, 42.87], ["M9", 143.04, 45.87],
  ["M9", 143.04, 48.87], ["M9", 143.04, 51.87], ["M9", 143.04, 69.87], ["M9", 143.04, 72.87], ["M9", 143.04, 75.87], ["M9", 143.04, 78.87],
  ["M9", 143.04, 81.87], ["M9", 143.04, 99.87], ["M9", 143.04, 102.87], ["M9", 143.04, 105.87], ["M9", 143.04, 108.87], ["M9", 143.04, 111.87],
  ["M9", 143.04, 129.87], ["M9", 143.04, 132.87], ["M9", 143.04, 135.87], ["M9", 143.04, 138.87], ["M9", 143.04, 141.87], ["M9", 173.04, 9.87],
  ["M9", 173.04, 12.87], ["M9", 173.04, 15.87], ["M9", 173.04, 18.87], ["M9", 173.04, 21.87], ["M9", 173.04, 39.87], ["M9", 173.04, 42.87],
  ["M9", 173.04, 45.87], ["M9", 173.04, 48.87], ["M9", 173.04, 51.87], ["M9", 173.04, 69.87], ["M9", 173.04, 72.87], ["M9", 173.04, 75.87],
  ["M9", 173.04, 78.87], ["M9", 173.04, 81.87], ["M9", 173.04, 99.87], ["M9", 173.04, 102.87], ["M9", 173.04, 105.87], ["M9", 173.04, 108.87],
  ["M9", 173.04, 111.87], ["M9", 173.04, 129.87], ["M9", 173.04, 132.87], ["M9", 173.04, 135.87], ["M9", 173.04, 138.87], ["M9", 173.04, 141.87],
  ["M9", 203.04, 9.87], ["M9", 203.04, 12.87], ["M9", 203.04, 15.87], ["M9", 203.04, 18.87], ["M9", 203.04, 21.87], ["M9", 203.04, 39.87],
  ["M9", 203.04, 42.87], ["M9", 203.04, 45.87], ["M9", 203.04, 48.87], ["M9", 203.04, 51.87], ["M9", 203.04, 69.87], ["M9", 203.04, 72.87],
  ["M9", 203.04, 75.87], ["M9", 203.04, 78.87], ["M9", 203.04, 81.87], ["M9", 203.04, 99.87], ["M9", 203.04, 102.87], ["M9", 203.04, 105.87],
  ["M9", 203.04, 108.87], ["M9", 203.04, 111.87], ["M9", 203.04, 129.87], ["M9", 203.04, 132.87], ["M9", 203.04, 135.87], ["M9", 203.04, 138.87],
  ["M9", 203.04, 141.87], ["M9", 233.04, 9.87], ["M9", 233.04, 12.87], ["M9", 233.04, 15.87], ["M9", 233.04, 18.87], ["M9", 233.04, 21.87],
  ["M9", 233.04, 39.87], ["M9", 233.04, 42.87], ["M9", 233.04, 45.87], ["M9", 233.04, 48.87], ["M9", 233.04, 51.87], ["M9", 233.04, 69.87],
  ["M9", 233.04, 72.87], ["M9", 233.04, 75.87], ["M9", 233.04, 78.87], ["M9", 233.04, 81.87], ["M9", 233.04, 99.87], ["M9", 233.04, 102.87],
  ["M9", 233.04, 105.87], ["M9", 233.04, 108.87], ["M9", 233.04, 111.87], ["M9", 233.04, 129.87], ["M9", 233.04, 132.87], ["M9", 233.04, 135.87],
  ["M9", 233.04, 138.87], ["M9", 233.04, 141.87], ["M9", 263.04, 9.87], ["M9", 263.04, 12.87], ["M9", 263.04, 15.87], ["M9", 263.04, 18.87],
  ["M9", 263.04, 21.87], ["M9", 263.04, 39.87], ["M9", 263.04, 42.87], ["M9", 263.04, 45.87], ["M9", 263.04, 48.87], ["M9", 263.04, 51.87],
  ["M9", 263.04, 69.87], ["M9", 263.04, 72.87], ["M9", 263.04, 75.87], ["M9", 263.04, 78.87], ["M9", 263.04, 81.87], ["M9", 263.04, 99.87],
  ["M9", 263.04, 102.87], ["M9", 263.04, 105.87], ["M9", 263.04, 108.87], ["M9", 263.04, 111.87], ["M9", 263.04, 129.87], ["M9", 263.04, 132.87],
  ["M9", 263.04, 135.87], ["M9", 263.04, 138.87], ["M9", 263.04, 141.87], ["M9", 293.04, 9.87], ["M9", 293.04, 12.87], ["M9", 293.04, 15.87],
  ["M9", 293.04, 18.87], ["M9", 293.04, 21.87], ["M9", 293.04, 39.87], ["M9", 293.04, 42.87], ["M9", 293.04, 45.87], ["M9", 293.04, 48.87],
  ["M9", 293.04, 51.87], ["M9", 293.04, 69.87], ["M9", 293.04, 72.87], ["M9", 293.04, 75.87], ["M9", 293.04, 78.87], ["M9", 293.04, 81.87],
  ["M9", 293.04, 99.87], ["M9", 293.04, 102.87], ["M9", 293.04, 105.87], ["M9", 293.04, 108.87], ["M9", 293.04, 111.87], ["M9", 293.04, 129.87],
  ["M9", 293.04, 132.87], ["M9", 293.04, 135.87], ["M9", 293.04, 138.87], ["M9", 293.04, 141.87], ["M9", 323.04, 9.87], ["M9", 323.04, 12.87],
  ["M9", 323.04, 15.87], ["M9", 323.04, 18.87], ["M9", 323.04, 21.87], ["M9", 323.04, 39.87], ["M9", 323.04, 42.87], ["M9", 323.04, 45.87],
  ["M9", 323.04, 48.87], ["M9", 323.04, 51.87], ["M9", 323.04, 69.87], ["M9", 323.04, 72.87], ["M9", 323.04, 75.87], ["M9", 323.04, 78.87],
  ["M9", 323.04, 81.87], ["M9", 323.04, 99.87], ["M9", 323.04, 102.87], ["M9", 323.04, 105.87], ["M9", 323.04, 108.87], ["M9", 323.04, 111.87],
  ["M9", 323.04, 129.87], ["M9", 323.04, 132.87], ["M9", 323.04, 135.87], ["M9", 323.04, 138.87], ["M9", 323.04, 141.87], ["M9", 353.04, 9.87],
  ["M9", 353.04, 12.87], ["M9", 353.04, 15.87], ["M9", 353.04, 18.87], ["M9", 353.04, 21.87], ["M9", 353.04, 39.87], ["M9", 353.04, 42.87],
  ["M9", 353.04, 45.87], ["M9", 353.04, 48.87], ["M9", 353.04, 51.87], ["M9", 353.04, 69.87], ["M9", 353.04, 72.87], ["M9", 353.04, 75.87],
  ["M9", 353.04, 78.87], ["M9", 353.04, 81.87], ["M9", 353.04, 99.87], ["M9", 353.04, 102.87], ["M9", 353.04, 105.87], ["M9", 353.04, 108.87],
  ["M9", 353.04, 111.87], ["M9", 353.04, 129.87], ["M9", 353.04, 132.87], ["M9", 353.04, 135.87], ["M9", 353.04, 138.87], ["M9", 353.04, 141.87],
  ["M9", 383.04, 9.87], ["M9", 383.04, 12.87], ["M9", 383.04, 15.87], ["M9", 383.04, 18.87], ["M9", 383.04, 21.87], ["M9", 383.04, 39.87],
  ["M9", 383.04, 42.87], ["M9", 383.04, 45.87], ["M9", 383.04, 48.87], ["M9", 383.04, 51.87], ["M9", 383.04, 69.87], ["M9", 383.04, 72.87],
  ["M9", 383.04, 75.87], ["M9", 383.04, 78.87], ["M9", 383.04, 81.87], ["M9", 383.04, 99.87], ["M9", 383.04, 102.87], ["M9", 383.04, 105.87],
  ["M9", 383.04, 108.87], ["M9", 383.04, 111.87], ["M9", 383.04, 129.87], ["M9", 383.04, 132.87], ["M9", 383.04, 135.87], ["M9", 383.04, 138.87],
  ["M9", 383.04, 141.87], ["M9", 413.04, 9.87], ["M9", 413.04, 12.87], ["M9", 413.04, 15.87], ["M9", 413.04, 18.87], ["M9", 413.04, 21.87],
  ["M9", 413.04, 39.87], ["M9", 413.04, 42.87], ["M9", 413.04, 45.87], ["M9", 413.04, 48.87], ["M9", 413.04, 51.87], ["M9", 413.04, 69.87],
  ["M9", 413.04, 72.87], ["M9", 413.04, 75.87], ["M9", 413.04, 78.87], ["M9", 413.04, 81.87], ["M9", 413.04, 99.87], ["M9", 413.04, 102.87],
  ["M9", 413.04, 105.87], ["M9", 413.04, 108.87], ["M9", 413.04, 111.87], ["M9", 413.04, 129.87], ["M9", 413.04, 132.87], ["M9", 413.04, 135.87],
  ["M9", 413.04, 138.87], ["M9", 413.04, 141.87], ["M9", 443.04, 9.87], ["M9", 443.04, 12.87], ["M9", 443.04, 15.87], ["M9", 443.04, 18.87],
  ["M9", 443.04, 21.87], ["M9", 443.04, 39.87], ["M9", 443.04, 42.87], ["M9", 443.04, 45.87], ["M9", 443.04, 48.87], ["M9", 443.04, 51.87],
  ["M9", 443.04, 69.87], ["M9", 443.04, 72.87], ["M9", 443.04, 75.87], ["M9", 443.04, 78.87], ["M9", 443.04, 81.87], ["M9", 443.04, 99.87],
  ["M9", 443.04, 102.87], ["M9", 443.04, 105.87], ["M9", 443.04, 108.87], ["M9", 443.04, 111.87], ["M9", 443.04, 129.87], ["M9", 443.04, 132.87],
  ["M9", 443.04, 135.87], ["M9", 443.04, 138.87], ["M9", 443.04, 141.87], ["M9", 473.04, 9.87], ["M9", 473.04, 12.87], ["M9", 473.04, 15.87],
  ["M9", 473.04, 18.87], ["M9", 473.04, 21.87], ["M9", 473.04, 39.87], ["M9", 473.04, 42.87], ["M9", 473.04, 45.87], ["M9", 473.04, 48.87],
  ["M9", 473.04, 51.87], ["M9", 473.04, 69.87], ["M9", 473.04, 72.87], ["M9", 473.04, 75.87], ["M9", 473.04, 78.87], ["M9", 473.04, 81.87],
  ["M9", 473.04, 99.87], ["M9", 473.04, 102.87], ["M9", 473.04, 105.87], ["M9", 473.04, 108.87], ["M9", 473.04, 111.87], ["M9", 473.04, 129.87],
  ["M9", 473.04, 132.87], ["M9", 473.04, 135.87], ["M9", 473.04, 138.87], ["M9", 473.04, 141.87], ["M9", 503.04, 9.87], ["M9", 503.04, 12.87],
  ["M9", 503.04, 15.87], ["M9", 503.04, 18.87], ["M9", 503.04, 21.87], ["M9", 503.04, 39.87], ["M9", 503.04, 42.87], ["M9", 503.04, 45.87],
  ["M9", 503.04, 48.87], ["M9", 503.04, 51.87], ["M9", 503.04, 69.87], ["M9", 503.04, 72.87], ["M9", 503.04, 75.87], ["M9", 503.04, 78.87],
  ["M9", 503.04, 81.87], ["M9", 503.04, 99.87], ["M9", 503.04, 102.87], ["M9", 503.04, 105.87], ["M9", 503.04, 108.87], ["M9", 503.04, 111.87],
  ["M9", 503.04, 129.87], ["M9", 503.04, 132.87], ["M9", 503.04, 135.87], ["M9", 503.04, 138.87], ["M9", 503.04, 141.87], ["M9", 533.04, 9.87],
  ["M9", 533.04, 12.87], ["M9", 533.04, 15.87], ["M9", 533.04, 18.87], ["M9", 533.04, 21.87], ["M9", 533.04, 39.87], ["M9", 533.04, 42.87],
  ["M9", 533.04, 45.87], ["M9", 533.04, 48.87], ["M9", 533.04, 51.87], ["M9", 533.04, 69.87], ["M9", 533.04, 72.87], ["M9", 533.04, 75.87],
  ["M9", 533.04, 78.87], ["M9", 533.04, 81.87], ["M9", 533.04, 99.87], ["M9", 533.04, 102.87], ["M9", 533.04, 105.87], ["M9", 533.04, 108.87],
  ["M9", 533.04, 111.87], ["M9", 533.04, 129.87], ["M9", 533.04, 132.87], ["M9", 533.04, 135.87], ["M9", 533.04, 138.87], ["M9", 533.04, 141.87],
  ["M9", 563.04, 9.87], ["M9", 563.04, 12.87], ["M9", 563.04, 15.87], ["M9", 563.04, 18.87], ["M9", 563.04, 21.87], ["M9", 563.04, 39.87],
  ["M9", 563.04, 42.87], ["M9", 563.04, 45.87], ["M9", 563.04, 48.87], ["M9", 563.04, 51.87], ["M9", 563.04, 69.87], ["M9", 563.04, 72.87],
  ["M9", 563.04, 75.87], ["M9", 563.04, 78.87], ["M9", 563.04, 81.87], ["M9", 563.04, 99.87], ["M9", 563.04, 102.87], ["M9", 563.04, 105.87],
  ["M9", 563.04, 108.87], ["M9", 563.04, 111.87], ["M9", 563.04, 129.87], ["M9", 563.04, 132.87], ["M9", 563.04, 135.87], ["M9", 563.04, 138.87],
  ["M9", 563.04, 141.87], ["M9", 593.04, 9.87], ["M9", 593.04, 12.87], ["M9", 593.04, 15.87], ["M9", 593.04, 18.87], ["M9", 593.04, 21.87],
  ["M9", 593.04, 39.87], ["M9", 593.04, 42.87], ["M9", 593.04, 45.87], ["M9", 593.04, 48.87], ["M9", 593.04, 51.87], ["M9", 593.04, 69.87],
  ["M9", 593.04, 72.87], ["M9", 593.04, 75.87], ["M9", 593.04, 78.87], ["M9", 593.04, 81.87], ["M9", 593.04, 99.87], ["M9", 593.04, 102.87],
  ["M9", 593.04, 105.87], ["M9", 593.04, 108.87], ["M9", 593.04, 111.87], ["M9", 593.04, 129.87], ["M9", 593.04, 132.87], ["M9", 593.04, 135.87],
  ["M9", 593.04, 138.87], ["M9", 593.04, 141.87], ["M9", 623.04, 9.87], ["M9", 623.04, 12.87], ["M9", 623.04, 15.87], ["M9", 623.04, 18.87],
  ["M9", 623.04, 21.87], ["M9", 623.04, 39.87], ["M9", 623.04, 42.87], ["M9", 623.04, 45.87], ["M9", 623.04, 48.87], ["M9", 623.04, 51.87],
  ["M9", 623.04, 69.87], ["M9", 623.04, 72.87], ["M9", 623.04, 75.87], ["M9", 623.04, 78.87], ["M9", 623.04, 81.87], ["M9", 623.04, 99.87],
  ["M9", 623.04, 102.87], ["M9", 623.04, 105.87], ["M9", 623.04, 108.87], ["M9", 623.04, 111.87], ["M9", 623.04, 129.87], ["M9", 623.04, 132.87],
  ["M9", 623.04, 135.87], ["M9", 623.04, 138.87], ["M9", 623.04, 141.87], ["M9", 653.04, 9.87], ["M9", 653.04, 12.87], ["M9", 653.04, 15.87],
  ["M9", 653.04, 18.87], ["M9", 653.04, 21.87], ["M9", 653.04, 39.87], ["M9", 653.04, 42.87], ["M9", 653.04, 45.87], ["M9", 653.04, 48.87],
  ["M9", 653.04, 51.87], ["M9", 653.04, 69.87], ["M9", 653.04, 72.87], ["M9", 653.04, 75.87], ["M9", 653.04, 78.87], ["M9", 653.04, 81.87],
  ["M9", 653.04, 99.87], ["M9", 653.04, 102.87], ["M9", 653.04, 105.87], ["M9", 653.04, 108.87], ["M9", 653.04, 111.87], ["M9", 653.04, 129.87],
  ["M9", 653.04, 132.87], ["M9", 653.04, 135.87], ["M9", 653.04, 138.87], ["M9", 653.04, 141.87], ["M9", 683.04, 9.87], ["M9", 683.04, 12.87],
  ["M9", 683.04, 15.87], ["M9", 683.04, 18.87], ["M9", 683.04, 21.87], ["M9", 683.04, 39.87], ["M9", 683.04, 42.87], ["M9", 683.04, 45.87],
  ["M9", 683.04, 48.87], ["M9", 683.04, 51.87], ["M9", 683.04, 69.87], ["M9", 683.04, 72.87], ["M9", 683.04, 75.87], ["M9", 683.04, 78.87],
  ["M9", 683.04, 81.87], ["M9", 683.04, 99.87], ["M9", 683.04, 102.87], ["M9", 683.04, 105.87], ["M9", 683.04, 108.87], ["M9", 683.04, 111.87],
  ["M9", 683.04, 129.87], ["M9", 683.04, 132.87], ["M9", 683.04, 135.87], ["M9", 683.04, 138.87], ["M9", 683.04, 141.87], ["M9", 713.04, 9.87],
  ["M9", 713.04, 12.87], ["M9", 713.04, 15.87], ["M9", 713.04, 18.87], ["M9", 713.04, 21.87], ["M9", 713.04, 39.87], ["M9", 713.04, 42.87],
  ["M9", 713.04, 45.87], ["M9", 713.04, 48.87], ["M9", 713.04, 51.87], ["M9", 713.04, 69.87], ["M9", 713.04, 72.87], ["M9", 713.04, 75.87],
  ["M9", 713.04, 78.87], ["M9", 713.04, 81.87], ["M9", 713.04, 99.87], ["M9", 713.04, 102.87], ["M9", 713.04, 105.87], ["M9", 713.04, 108.87],
  ["M9", 713.04, 111.87], ["M9", 713.04, 129.87], ["M9", 713.04, 132.87], ["M9", 713.04, 135.87], ["M9", 713.04, 138.87], ["M9", 713.04, 141.87],
  ["M9", 743.04, 9.87], ["M9", 743.04, 12.87], ["M9", 743.04, 15.87], ["M9", 743.04, 18.87], ["M9", 743.04, 21.87], ["M9", 743.04, 39.87],
  ["M9", 743.04, 42.87], ["M9", 743.04, 45.87], ["M9", 743.04, 48.87], ["M9", 743.04, 51.87], ["M9", 743.04, 69.87], ["M9", 743.04, 72.87],
  ["M9", 743.04, 75.87], ["M9", 743.04, 78.87], ["M9", 743.04, 81.87], ["M9", 743.04, 99.87], ["M9", 743.04, 102.87], ["M9", 743.04, 105.87],
  ["M9", 743.04, 108.87], ["M9", 743.04, 111.87], ["M9", 743.04, 129.87], ["M9", 743.04, 132.87], ["M9", 743.04, 135.87], ["M9", 743.04, 138.87],
  ["M9", 743.04, 141.87], ["M9", 773.04, 9.87], ["M9", 773.04, 12.87], ["M9", 773.04, 15.87], ["M9", 773.04, 18.87], ["M9", 773.04, 21.87],
  ["M9", 773.04, 39.87], ["M9", 773.04, 42.87], ["M9", 773.04, 45.87], ["M9", 773.04, 48.87], ["M9", 773.04, 51.87], ["M9", 773.04, 69.87],
  ["M9", 773.04, 72.87], ["M9", 773.04, 75.87], ["M9", 773.04, 78.87], ["M9", 773.04, 81.87], ["M9", 773.04, 99.87], ["M9", 773.04, 102.87],
  ["M9", 773.04, 105.87], ["M9", 773.04, 108.87], ["M9", 773.04, 111.87], ["M9", 773.04, 129.87], ["M9", 773.04, 132.87], ["M9", 773.04, 135.87],
  ["M9", 773.04, 138.87], ["M9", 773.04, 141.87], ["M9", 803.04, 9.87], ["M9", 803.04, 12.87], ["M9", 803.04, 15.87], ["M9", 803.04, 18.87],
  ["M9", 803.04, 21.87], ["M9", 803.04, 39.87], ["M9", 803.04, 42.87], ["M9", 803.04, 45.87], ["M9", 803.04, 48.87], ["M9", 803.04, 51.87],
  ["M9", 803.04, 69.87], ["M9", 803.04, 72.87], ["M9", 803.04, 75.87], ["M9", 803.04, 78.87], ["M9", 803.04, 81.87], ["M9", 803.04, 99.87],
  ["M9", 803.04, 102.87], ["M9", 803.04, 105.87], ["M9", 803.04, 108.87], ["M9", 803.04, 111.87], ["M9", 803.04, 129.87], ["M9", 803.04, 132.87],
  ["M9", 803.04, 135.87], ["M9", 803.04, 138.87], ["M9", 803.04, 141.87], ["M9", 833.04, 9.87], ["M9", 833.04, 12.87], ["M9", 833.04, 15.87],
  ["M9", 833.04, 18.87], ["M9", 833.04, 21.87], ["M9", 833.04, 39.87], ["M9", 833.04, 42.87], ["M9", 833.04, 45.87], ["M9", 833.04, 48.87],
  ["M9", 833.04, 51.87], ["M9", 833.04, 69.87], ["M9", 833.04, 72.87], ["M9", 833.04, 75.87], ["M9", 833.04, 78.87], ["M9", 833.04, 81.87],
  ["M9", 833.04, 99.87], ["M9", 833.04, 102.87], ["M9", 833.04, 105.87], ["M9", 833.04, 108.87], ["M9", 833.04, 111.87], ["M9", 833.04, 129.87],
  ["M9", 833.04, 132.87], ["M9", 833.04, 135.87], ["M9", 833.04, 138.87], ["M9", 833.04, 141.87], ["M9", 863.04, 9.87], ["M9", 863.04, 12.87],
  ["M9", 863.04, 15.87], ["M9", 863.04, 18.87], ["M9", 863.04, 21.87], ["M9", 863.04, 39.87], ["M9", 863.04, 42.87], ["M9", 863.04, 45.87],
  ["M9", 863.04, 48.87], ["M9", 863.04, 51.87], ["M9", 863.04, 69.87], ["M9", 863.04, 72.87], ["M9", 863.04, 75.87], ["M9", 863.04, 78.87],
  ["M9", 863.04, 81.87], ["M9", 863.04, 99.87], ["M9", 863.04, 102.87], ["M9", 863.04, 105.87], ["M9", 863.04, 108.87], ["M9", 863.04, 111.87],
  ["M9", 863.04, 129.87], ["M9", 863.04, 132.87], ["M9", 863.04, 135.87], ["M9", 863.04, 138.87], ["M9", 863.04, 141.87], ["M9", 893.04, 9.87],
  ["M9", 893.04, 12.87], ["M9", 893.04, 15.87], ["M9", 893.04, 18.87], ["M9", 893.04, 21.87], ["M9", 893.04, 39.87], ["M9", 893.04, 42.87],
  ["M9", 893.04, 45.87], ["M9", 893.04, 48.87], ["M9", 893.04, 51.87], ["M9", 893.04, 69.87], ["M9", 893.04, 72.87], ["M9", 893.04, 75.87],
  ["M9", 893.04, 78.87], ["M9", 893.04, 81.87], ["M9", 893.04, 99.87], ["M9", 893.04, 102.87], ["M9", 893.04, 105.87], ["M9", 893.04, 108.87],
  ["M9", 893.04, 111.87], ["M9", 893.04, 129.87], ["M9", 893.04, 132.87], ["M9", 893.04, 135.87], ["M9", 893.04, 138.87], ["M9", 893.04, 141.87],
  ["M9", 923.04, 9.87], ["M9", 923.04, 12.87], ["M9", 923.04, 15.87], ["M9", 923.04, 18.87], ["M9", 923.04, 21.87], ["M9", 923.04, 39.87],
  ["M9", 923.04, 42.87], ["M9", 923.04, 45.87], ["M9", 923.04, 48.87], ["M9", 923.04, 51.87], ["M9", 923.04, 69.87], ["M9", 923.04, 72.87],
  ["M9", 923.04, 75.87], ["M9", 923.04, 78.87], ["M9", 923.04, 81.87], ["M9", 923.04, 99.87], ["M9", 923.04, 102.87], ["M9", 923.04, 105.87],
  ["M9", 923.04, 108.87], ["M9", 923.04, 111.87], ["M9", 923.04, 129.87], ["M9", 923.04, 132.87], ["M9", 923.04, 135.87], ["M9", 923.04, 138.87],
  ["M9", 923.04, 141.87],
]
sources.VSS = [
  ["M9", 8.04, 3.87], ["M9", 8.04, 6.87], ["M9", 8.04, 24.87], ["M9", 8.04, 27.87], ["M9", 8.04, 30.87], ["M9", 8.04, 33.87],
  ["M9", 8.04, 36.87], ["M9", 8.04, 54.87], ["M9", 8.04, 57.87], ["M9", 8.04, 60.87], ["M9", 8.04, 63.87], ["M9", 8.04, 66.87],
  ["M9", 8.04, 84.87], ["M9", 8.04, 87.87], ["M9", 8.04, 90.87], ["M9", 8.04, 93.87], ["M9", 8.04, 96.87], ["M9", 8.04, 114.87],
  ["M9", 8.04, 117.87], ["M9", 8.04, 120.87], ["M9", 8.04, 123.87], ["M9", 8.04, 126.87], ["M9", 8.04, 144.87], ["M9", 8.04, 147.87],
  ["M9", 38.04, 3.87], ["M9", 38.04, 6.87], ["M9", 38.04, 24.87], ["M9", 38.04, 27.87], ["M9", 38.04, 30.87], ["M9", 38.04, 33.87],
  ["M9", 38.04, 36.87], ["M9", 38.04, 54.87], ["M9", 38.04, 57.87], ["M9", 38.04, 60.87], ["M9", 38.04, 63.87], ["M9", 38.04, 66.87],
  ["M9", 38.04, 84.87], ["M9", 38.04, 87.87], ["M9", 38.04, 90.87], ["M9", 38.04, 93.87], ["M9", 38.04, 96.87], ["M9", 38.04, 114.87],
  ["M9", 38.04, 117.87], ["M9", 38.04, 120.87], ["M9", 38.04, 123.87], ["M9", 38.04, 126.87], ["M9", 38.04, 144.87], ["M9", 38.04, 147.87],
  ["M9", 68.04, 3.87], ["M9", 68.04, 6.87], ["M9", 68.04, 24.87], ["M9", 68.04, 27.87], ["M9", 68.04, 30.87], ["M9", 68.04, 33.87],
  ["M9", 68.04, 36.87], ["M9", 68.04, 54.87], ["M9", 68.04, 57.87], ["M9", 68.04, 60.87], ["M9", 68.04, 63.87], ["M9", 68.04, 66.87],
  ["M9", 68.04, 84.87], ["M9", 68.04, 87.87], ["M9", 68.04, 90.87], ["M9", 68.04, 93.87], ["M9", 68.04, 96.87], ["M9", 68.04, 114.87],
  ["M9", 68.04, 117.87], ["M9", 68.04, 120.87], ["M9", 68.04, 123.87], ["M9", 68.04, 126.87], ["M9", 68.04, 144.87], ["M9", 68.04, 147.87],
  ["M9", 98.04, 3.87], ["M9", 98.04, 6.87], ["M9", 98.04, 24.87], ["M9", 98.04, 27.87], ["M9", 98.04, 30.87], ["M9", 98.04, 33.87],
  ["M9", 98.04, 36.87], ["M9", 98.04, 54.87], ["M9", 98.04, 57.87], ["M9", 98.04, 60.87], ["M9", 98.04, 63.87], ["M9", 98.04, 66.87],
  ["M9", 98.04, 84.87], ["M9", 98.04, 87.87], ["M9", 98.04, 90.87], ["M9", 98.04, 93.87], ["M9", 98.04, 96.87], ["M9", 98.04, 114.87],
  ["M9", 98.04, 117.87], ["M9", 98.04, 120.87], ["M9", 98.04, 123.87], ["M9", 98.04, 126.87], ["M9", 98.04, 144.87], ["M9", 98.04, 147.87],
  ["M9", 128.04, 3.87], ["M9", 128.04, 6.87], ["M9", 128.04, 24.87], ["M9", 128.04, 27.87], ["M9", 128.04, 30.87], ["M9", 128.04, 33.87],
  ["M9", 128.04, 36.87], ["M9", 128.04, 54.87], ["M9", 128.04, 57.87], ["M9", 128.04, 60.87], ["M9", 128.04, 63.87], ["M9", 128.04, 66.87],
  ["M9", 128.04, 84.87], ["M9", 128.04, 87.87], ["M9", 128.04, 90.87], ["M9", 128.04, 93.87], ["M9", 128.04, 96.87], ["M9", 128.04, 114.87],
  ["M9", 128.04, 117.87], ["M9", 128.04, 120.87], ["M9", 128.04, 123.87], ["M9", 128.04, 126.87], ["M9", 128.04, 144.87], ["M9", 128.04, 147.87],
  ["M9", 158.04, 3.87], ["M9", 158.04, 6.87], ["M9", 158.04, 24.87], ["M9", 158.04, 27.87], ["M9", 158.04, 30.87], ["M9", 158.04, 33.87],
  ["M9", 158.04, 36.87], ["M9", 158.04, 54.87], ["M9", 158.04, 57.87], ["M9", 158.04, 60.87], ["M9", 158.04, 63.87], ["M9", 158.04, 66.87],
  ["M9", 158.04, 84.87], ["M9", 158.04, 87.87], ["M9", 158.04, 90.87], ["M9", 158.04, 93.87], ["M9", 158.04, 96.87], ["M9", 158.04, 114.87],
  ["M9", 158.04, 117.87], ["M9", 158.04, 120.87], ["M9", 158.04, 123.87], ["M9", 158.04, 126.87], ["M9", 158.04, 144.87], ["M9", 158.04, 147.87],
  ["M9", 188.04, 3.87], ["M9", 188.04, 6.87], ["M9", 188.04, 24.87], ["M9", 188.04, 27.87], ["M9", 188.04, 30.87], ["M9", 188.04, 33.87],
  ["M9", 188.04, 36.87], ["M9", 188.04, 54.87], ["M9", 188.04, 57.87], ["M9", 188.04, 60.87], ["M9", 188.04, 63.87], ["M9", 188.04, 66.87],
  ["M9", 188.04, 84.87], ["M9", 188.04, 87.87], ["M9", 188.04, 90.87], ["M9", 188.04, 93.87], ["M9", 188.04, 96.87], ["M9", 188.04, 114.87],
  ["M9", 188.04, 117.87], ["M9", 188.04, 120.87], ["M9", 188.04, 123.87], ["M9", 188.04, 126.87], ["M9", 188.04, 144.87], ["M9", 188.04, 147.87],
  ["M9", 218.04, 3.87], ["M9", 218.04, 6.87], ["M9", 218.04, 24.87], ["M9", 218.04, 27.87], ["M9", 218.04, 30.87], ["M9", 218.04, 33.87],
  ["M9", 218.04, 36.87], ["M9", 218.04, 54.87], ["M9", 218.04, 57.87], ["M9", 218.04, 60.87], ["M9", 218.04, 63.87], ["M9", 218.04, 66.87],
  ["M9", 218.04, 84.87], ["M9", 218.04, 87.87], ["M9", 218.04, 90.87], ["M9", 218.04, 93.87], ["M9", 218.04, 96.87], ["M9", 218.04, 114.87],
  ["M9", 218.04, 117.87], ["M9", 218.04, 120.87], ["M9", 218.04, 123.87], ["M9", 218.04, 126.87], ["M9", 218.04, 144.87], ["M9", 218.04, 147.87],
  ["M9", 248.04, 3.87], ["M9", 248.04, 6.87], ["M9", 248.04, 24.87], ["M9", 248.04, 27.87], ["M9", 248.04, 30.87], ["M9", 248.04, 33.87],
  ["M9", 248.04, 36.87], ["M9", 248.04, 54.87], ["M9", 248.04, 57.87], ["M9", 248.04, 60.87], ["M9", 248.04, 63.87], ["M9", 248.04, 66.87],
  ["M9", 248.04, 84.87], ["M9", 248.04, 87.87], ["M9", 248.04, 90.87], ["M9", 248.04, 93.87], ["M9", 248.04, 96.87], ["M9", 248.04, 114.87],
  ["M9", 248.04, 117.87], ["M9", 248.04, 120.87], ["M9", 248.04, 123.87], ["M9", 248.04, 126.87], ["M9", 248.04, 144.87], ["M9", 248.04, 147.87],
  ["M9", 278.04, 3.87], ["M9", 278.04, 6.87], ["M9", 278.04, 24.87], ["M9", 278.04, 27.87], ["M9", 278.04, 30.87], ["M9", 278.04, 33.87],
  ["M9", 278.04, 36.87], ["M9", 278.04, 54.87], ["M9", 278.04, 57.87], ["M9", 278.04, 60.87], ["M9", 278.04, 63.87], ["M9", 278.04, 66.87],
  ["M9", 278.04, 84.87], ["M9", 278.04, 87.87], ["M9", 278.04, 90.87], ["M9", 278.04, 93.87], ["M9", 278.04, 96.87], ["M9", 278.04, 114.87],
  ["M9", 278.04, 117.87], ["M9", 278.04, 120.87], ["M9", 278.04, 123.87], ["M9", 278.04, 126.87], ["M9", 278.04, 144.87], ["M9", 278.04, 147.87],
  ["M9", 308.04, 3.87], ["M9", 308.04, 6.87], ["M9", 308.04, 24.87], ["M9", 308.04, 27.87], ["M9", 308.04, 30.87], ["M9", 308.04, 33.87],
  ["M9", 308.04, 36.87], ["M9", 308.04, 54.87], ["M9", 308.04, 57.87], ["M9", 308.04, 60.87], ["M9", 308.04, 63.87], ["M9", 308.04, 66.87],
  ["M9", 308.04, 84.87], ["M9", 308.04, 87.87], ["M9", 308.04, 90.87], ["M9", 308.04, 93.87], ["M9", 308.04, 96.87], ["M9", 308.04, 114.87],
  ["M9", 308.04, 117.87], ["M9", 308.04, 120.87], ["M9", 308.04, 123.87], ["M9", 308.04, 126.87], ["M9", 308.04, 144.87], ["M9", 308.04, 147.87],
  ["M9", 338.04, 3.87], ["M9", 338.04, 6.87], ["M9", 338.04, 24.87], ["M9", 338.04, 27.87], ["M9", 338.04, 30.87], ["M9", 338.04, 33.87],
  ["M9", 338.04, 36.87], ["M9", 338.04, 54.87], ["M9", 338.04, 57.87], ["M9", 338.04, 60.87], ["M9", 338.04, 63.87], ["M9", 338.04, 66.87],
  ["M9", 338.04, 84.87], ["M9", 338.04, 87.87], ["M9", 338.04, 90.87], ["M9", 338.04, 93.87], ["M9", 338.04, 96.87], ["M9", 338.04, 114.87],
  ["M9", 338.04, 117.87], ["M9", 338.04, 120.87], ["M9", 338.04, 123.87], ["M9", 338.04, 126.87], ["M9", 338.04, 144.87], ["M9", 338.04, 147.87],
  ["M9", 368.04, 3.87], ["M9", 368.04, 6.87], ["M9", 368.04, 24.87], ["M9", 368.04, 27.87], ["M9", 368.04, 30.87], ["M9", 368.04, 33.87],
  ["M9", 368.04, 36.87], ["M9", 368.04, 54.87], ["M9", 368.04, 57.87], ["M9", 368.04, 60.87], ["M9", 368.04, 63.87], ["M9", 368.04, 66.87],
  ["M9", 368.04, 84.87], ["M9", 368.04, 87.87], ["M9", 368.04, 90.87], ["M9", 368.04, 93.87], ["M9", 368.04, 96.87], ["M9", 368.04, 114.87],
  ["M9", 368.04, 117.87], ["M9", 368.04, 120.87], ["M9", 368.04, 123.87], ["M9", 368.04, 126.87], ["M9", 368.04, 144.87], ["M9", 368.04, 147.87],
  ["M9", 398.04, 3.87], ["M9", 398.04, 6.87], ["M9", 398.04, 24.87], ["M9", 398.04, 27.87], ["M9", 398.04, 30.87], ["M9", 398.04, 33.87],
  ["M9", 398.04, 36.87], ["M9", 398.04, 54.87], ["M9", 398.04, 57.87], ["M9", 398.04, 60.87], ["M9", 398.04, 63.87], ["M9", 398.04, 66.87],
  ["M9", 398.04, 84.87], ["M9", 398.04, 87.87], ["M9", 398.04, 90.87], ["M9", 398.04, 93.87], ["M9", 398.04, 96.87], ["M9", 398.04, 114.87],
  ["M9", 398.04, 117.87], ["M9", 398.04, 120.87], ["M9", 398.04, 123.87], ["M9", 398.04, 126.87], ["M9", 398.04, 144.87], ["M9", 398.04, 147.87],
  ["M9", 428.04, 3.87], ["M9", 428.04, 6.87], ["M9", 428.04, 24.87], ["M9", 428.04, 27.87], ["M9", 428.04, 30.87], ["M9", 428.04, 33.87],
  ["M9", 428.04, 36.87], ["M9", 428.04, 54.87], ["M9", 428.04, 57.87], ["M9", 428.04, 60.87], ["M9", 428.04, 63.87], ["M9", 428.04, 66.87],
  ["M9", 428.04, 84.87], ["M9", 428.04, 87.87], ["M9", 428.04, 90.87], ["M9", 428.04, 93.87], ["M9", 428.04, 96.87], ["M9", 428.04, 114.87],
  ["M9", 428.04, 117.87], ["M9", 428.04, 120.87], ["M9", 428.04, 123.87], ["M9", 428.04, 126.87], ["M9", 428.04, 144.87], ["M9", 428.04, 147.87],
  ["M9", 458.04, 3.87], ["M9", 458.04, 6.87], ["M9", 458.04, 24.87], ["M9", 458.04, 27.87], ["M9", 458.04, 30.87], ["M9", 458.04, 33.87],
  ["M9", 458.04, 36.87], ["M9", 458.04, 54.87], ["M9", 458.04, 57.87], ["M9", 458.04, 60.87], ["M9", 458.04, 63.87], ["M9", 458.04, 66.87],
  ["M9", 458.04, 84.87], ["M9", 458.04, 87.87], ["M9", 458.04, 90.87], ["M9", 458.04, 93.87], ["M9", 458.04, 96.87], ["M9", 458.04, 114.87],
  ["M9", 458.04, 117.87], ["M9", 458.04, 120.87], ["M9", 458.04, 123.87], ["M9", 458.04, 126.87], ["M9", 458.04, 144.87], ["M9", 458.04, 147.87],
  ["M9", 488.04, 3.87], ["M9", 488.04, 6.87], ["M9", 488.04, 24.87], ["M9", 488.04, 27.87], ["M9", 488.04, 30.87], ["M9", 488.04, 33.87],
  ["M9", 488.04, 36.87], ["M9", 488.04, 54.87], ["M9", 488.04, 57.87], ["M9", 488.04, 60.87], ["M9", 488.04, 63.87], ["M9", 488.04, 66.87],
  ["M9", 488.04, 84.87], ["M9", 488.04, 87.87], ["M9", 488.04, 90.87], ["M9", 488.04, 93.87], ["M9", 488.04, 96.87], ["M9", 488.04, 114.87],
  ["M9", 488.04, 117.87], ["M9", 488.04, 120.87], ["M9", 488.04, 123.87], ["M9", 488.04, 126.87], ["M9", 488.04, 144.87], ["M9", 488.04, 147.87],
  ["M9", 518.04, 3.87], ["M9", 518.04, 6.87], ["M9", 518.04, 24.87], ["M9", 518.04, 27.87], ["M9", 518.04, 30.87], ["M9", 518.04, 33.87],
  ["M9", 518.04, 36.87], ["M9", 518.04, 54.87], ["M9", 518.04, 57.87], ["M9", 518.04, 60.87], ["M9", 518.04, 63.87], ["M9", 518.04, 66.87],
  ["M9", 518.04, 84.87], ["M9", 518.04, 87.87], ["M9", 518.04, 90.87], ["M9", 518.04, 93.87], ["M9", 518.04, 96.87], ["M9", 518.04, 114.87],
  ["M9", 518.04, 117.87], ["M9", 518.04, 120.87], ["M9", 518.04, 123.87], ["M9", 518.04, 126.87], ["M9", 518.04, 144.87], ["M9", 518.04, 147.87],
  ["M9", 548.04, 3.87], ["M9", 548.04, 6.87], ["M9", 548.04, 24.87], ["M9", 548.04, 27.87], ["M9", 548.04, 30.87], ["M9", 548.04, 33.87],
  ["M9", 548.04, 36.87], ["M9", 548.04, 54.87], ["M9", 548.04, 57.87], ["M9", 548.04, 60.87], ["M9", 548.04, 63.87], ["M9", 548.04, 66.87],
  ["M9", 548.04, 84.87], ["M9", 548.04, 87.87], ["M9", 548.04, 90.87], ["M9", 548.04, 93.87], ["M9", 548.04, 96.87], ["M9", 548.04, 114.87],
  ["M9", 548.04, 117.87], ["M9", 548.04, 120.87], ["M9", 548.04, 123.87], ["M9", 548.04, 126.87], ["M9", 548.04, 144.87], ["M9", 548.04, 147.87],
  ["M9", 578.04, 3.87], ["M9", 578.04, 6.87], ["M9", 578.04, 24.87], ["M9", 578.04, 27.87], ["M9", 578.04, 30.87], ["M9", 578.04, 33.87],
  ["M9", 578.04, 36.87], ["M9", 578.04, 54.87], ["M9", 578.04, 57.87], ["M9", 578.04, 60.87], ["M9", 578.04, 63.87], ["M9", 578.04, 66.87],
  ["M9", 578.04, 84.87], ["M9", 578.04, 87.87], ["M9", 578.04, 90.87], ["M9", 578.04, 93.87], ["M9", 578.04, 96.87], ["M9", 578.04, 114.87],
  ["M9", 578.04, 117.87], ["M9", 578.04, 120.87], ["M9", 578.04, 123.87], ["M9", 578.04, 126.87], ["M9", 578.04, 144.87], ["M9", 578.04, 147.87],
  ["M9", 608.04, 3.87], ["M9", 608.04, 6.87], ["M9", 608.04, 24.87], ["M9", 608.04, 27.87], ["M9", 608.04, 30.87], ["M9", 608.04, 33.87],
  ["M9", 608.04, 36.87], ["M9", 608.04, 54.87], ["M9", 608.04, 57.87], ["M9", 608.04, 60.87], ["M9", 608.04, 63.87], ["M9", 608.04, 66.87],
  ["M9", 608.04, 84.87], ["M9", 608.04, 87.87], ["M9", 608.04, 90.87], ["M9", 608.04, 93.87], ["M9", 608.04, 96.87], ["M9", 608.04, 114.87],
  ["M9", 608.04, 117.87], ["M9", 608.04, 120.87], ["M9", 608.04, 123.87], ["M9", 608.04, 126.87], ["M9", 608.04, 144.87], ["M9", 608.04, 147.87],
  ["M9", 638.04, 3.87], ["M9", 638.04, 6.87], ["M9", 638.04, 24.87], ["M9", 638.04, 27.87], ["M9", 638.04, 30.87], ["M9", 638.04, 33.87],
  ["M9", 638.04, 36.87], ["M9", 638.04, 54.87], ["M9", 638.04, 57.87], ["M9", 638.04, 60.87], ["M9", 638.04, 63.87], ["M9", 638.04, 66.87],
  ["M9", 638.04, 84.87], ["M9", 638.04, 87.87], ["M9", 638.04, 90.87], ["M9", 638.04, 93.87], ["M9", 638.04, 96.87], ["M9", 638.04, 114.87],
  ["M9", 638.04, 117.87], ["M9", 638.04, 120.87], ["M9", 638.04, 123.87], ["M9", 638.04, 126.87], ["M9", 638.04, 144.87], ["M9", 638.04, 147.87],
  ["M9", 668.04, 3.87], ["M9", 668.04, 6.87], ["M9", 668.04, 24.87], ["M9", 668.04, 27.87], ["M9", 668.04, 30.87], ["M9", 668.04, 33.87],
  ["M9", 668.04, 36.87], ["M9", 668.04, 54.87], ["M9", 668.04, 57.87], ["M9", 668.04, 60.87], ["M9", 668.04, 63.87], ["M9", 668.04, 66.87],
  ["M9", 668.04, 84.87], ["M9", 668.04, 87.87], ["M9", 668.04, 90.87], ["M9", 668.04, 93.87], ["M9", 668.04, 96.87], ["M9", 668.04, 114.87],
  ["M9", 668.04, 117.87], ["M9", 668.04, 120.87], ["M9", 668.04, 123.87], ["M9", 668.04, 126.87], ["M9", 668.04, 144.87], ["M9", 668.04, 147.87],
  ["M9", 698.04, 3.87], ["M9", 698.04, 6.87], ["M9", 698.04, 24.87], ["M9", 698.04, 27.87], ["M9", 698.04, 30.87], ["M9", 698.04, 33.87],
  ["M9", 698.04, 36.87], ["M9", 698.04, 54.87], ["M9", 698.04, 57.87], ["M9", 698.04, 60.87], ["M9", 698.04, 63.87], ["M9", 698.04, 66.87],
  ["M9", 698.04, 84.87], ["M9", 698.04, 87.87], ["M9", 698.04, 90.87], ["M9", 698.04, 93.87], ["M9", 698.04, 96.87], ["M9", 698.04, 114.87],
  ["M9", 698.04, 117.87], ["M9", 698.04, 120.87], ["M9", 698.04, 123.87], ["M9", 698.04, 126.87], ["M9", 698.04, 144.87], ["M9", 698.04, 147.87],
  ["M9", 728.04, 3.87], ["M9", 728.04, 6.87], ["M9", 728.04, 24.87], ["M9", 728.04, 27.87], ["M9", 728.04, 30.87], ["M9", 728.04, 33.87],
  ["M9", 728.04, 36.87], ["M9", 728.04, 54.87], ["M9", 728.04, 57.87], ["M9", 728.04, 60.87], ["M9", 728.04, 63.87], ["M9", 728.04, 66.87],
  ["M9", 728.04, 84.87], ["M9", 728.04, 87.87], ["M9", 728.04, 90.87], ["M9", 728.04, 93.87], ["M9", 728.04, 96.87], ["M9", 728.04, 114.87],
  ["M9", 728.04, 117.87], ["M9", 728.04, 120.87], ["M9", 728.04, 123.87], ["M9", 728.04, 126.87], ["M9", 728.04, 144.87], ["M9", 728.04, 147.87],
  ["M9", 758.04, 3.87], ["M9", 758.04, 6.87], ["M9", 758.04, 24.87], ["M9", 758.04, 27.87], ["M9", 758.04, 30.87], ["M9", 758.04, 33.87],
  ["M9", 758.04, 36.87], ["M9", 758.04, 54.87], ["M9", 758.04, 57.87], ["M9", 758.04, 60.87], ["M9", 758.04, 63.87], ["M9", 758.04, 66.87],
  ["M9", 758.04, 84.87], ["M9", 758.04, 87.87], ["M9", 758.04, 90.87], ["M9", 758.04, 93.87], ["M9", 758.04, 96.87], ["M9", 758.04, 114.87],
  ["M9", 758.04, 117.87], ["M9", 758.04, 120.87], ["M9", 758.04, 123.87], ["M9", 758.04, 126.87], ["M9", 758.04, 144.87], ["M9", 758.04, 147.87],
  ["M9", 788.04, 3.87], ["M9", 788.04, 6.87], ["M9", 788.04, 24.87], ["M9", 788.04, 27.87], ["M9", 788.04, 30.87], ["M9", 788.04, 33.87],
  ["M9", 788.04, 36.87], ["M9", 788.04, 54.87], ["M9", 788.04, 57.87], ["M9", 788.04, 60.87], ["M9", 788.04, 63.87], ["M9", 788.04, 66.87],
  ["M9", 788.04, 84.87], ["M9", 788.04, 87.87], ["M9", 788.04, 90.87], ["M9", 788.04, 93.87], ["M9", 788.04, 96.87], ["M9", 788.04, 114.87],
  ["M9", 788.04, 117.87], ["M9", 788.04, 120.87], ["M9", 788.04, 123.87], ["M9", 788.04, 126.87], ["M9", 788.04, 144.87], ["M9", 788.04, 147.87],
  ["M9", 818.04, 3.87], ["M9", 818.04, 6.87], ["M9", 818.04, 24.87], ["M9", 818.04, 27.87], ["M9", 818.04, 30.87], ["M9", 818.04, 33.87],
  ["M9", 818.04, 36.87], ["M9", 818.04, 54.87], ["M9", 818.04, 57.87], ["M9", 818.04, 60.87], ["M9", 818.04, 63.87], ["M9", 818.04, 66.87],
  ["M9", 818.04, 84.87], ["M9", 818.04, 87.87], ["M9", 818.04, 90.87], ["M9", 818.04, 93.87], ["M9", 818.04, 96.87], ["M9", 818.04, 114.87],
  ["M9", 818.04, 117.87], ["M9", 818.04, 120.87], ["M9", 818.04, 123.87], ["M9", 818.04, 126.87], ["M9", 818.04, 144.87], ["M9", 818.04, 147.87],
  ["M9", 848.04, 3.87], ["M9", 848.04, 6.87], ["M9", 848.04, 24.87], ["M9", 848.04, 27.87], ["M9", 848.04, 30.87], ["M9", 848.04, 33.87],
  ["M9", 848.04, 36.87], ["M9", 848.04, 54.87], ["M9", 848.04, 57.87], ["M9", 848.04, 60.87], ["M9", 848.04, 63.87], ["M9", 848.04, 66.87],
  ["M9", 848.04, 84.87], ["M9", 848.04, 87.87], ["M9", 848.04, 90.87], ["M9", 848.04, 93.87], ["M9", 848.04, 96.87], ["M9", 848.04, 114.87],
  ["M9", 848.04, 117.87], ["M9", 848.04, 120.87], ["M9", 848.04, 123.87], ["M9", 848.04, 126.87], ["M9", 848.04, 144.87], ["M9", 848.04, 147.87],
  ["M9", 878.04, 3.87], ["M9", 878.04, 6.87], ["M9", 878.04, 24.87], ["M9", 878.04, 27.87], ["M9", 878.04, 30.87], ["M9", 878.04, 33.87],
  ["M9", 878.04, 36.87], ["M9", 878.04, 54.87], ["M9", 878.04, 57.87], ["M9", 878.04, 60.87], ["M9", 878.04, 63.87], ["M9", 878.04, 66.87],
  ["M9", 878.04, 84.87], ["M9", 878.04, 87.87], ["M9", 878.04, 90.87], ["M9", 878.04, 93.87], ["M9", 878.04, 96.87], ["M9", 878.04, 114.87],
  ["M9", 878.04, 117.87], ["M9", 878.04, 120.87], ["M9", 878.04, 123.87], ["M9", 878.04, 126.87], ["M9", 878.04, 144.87], ["M9", 878.04, 147.87],
  ["M9", 908.04, 3.87], ["M9", 908.04, 6.87], ["M9", 908.04, 24.87], ["M9", 908.04, 27.87], ["M9", 908.04, 30.87], ["M9", 908.04, 33.87],
  ["M9", 908.04, 36.87], ["M9", 908.04, 54.87], ["M9", 908.04, 57.87], ["M9", 908.04, 60.87], ["M9", 908.04, 63.87], ["M9", 908.04, 66.87],
  ["M9", 908.04, 84.87], ["M9", 908.04, 87.87], ["M9", 908.04, 90.87], ["M9", 908.04, 93.87], ["M9", 908.04, 96.87], ["M9", 908.04, 114.87],
  ["M9", 908.04, 117.87], ["M9", 908.04, 120.87], ["M9", 908.04, 123.87], ["M9", 908.04, 126.87], ["M9", 908.04, 144.87], ["M9", 908.04, 147.87],
  ["M9", 938.04, 3.87], ["M9", 938.04, 6.87], ["M9", 938.04, 24.87], ["M9", 938.04, 27.87], ["M9", 938.04, 30.87], ["M9", 938.04, 33.87],
  ["M9", 938.04, 36.87], ["M9", 938.04, 54.87], ["M9", 938.04, 57.87], ["M9", 938.04, 60.87], ["M9", 938.04, 63.87], ["M9", 938.04, 66.87],
  ["M9", 938.04, 84.87], ["M9", 938.04, 87.87], ["M9", 938.04, 90.87], ["M9", 938.04, 93.87], ["M9", 938.04, 96.87], ["M9", 938.04, 114.87],
  ["M9", 938.04, 117.87], ["M9", 938.04, 120.87], ["M9", 938.04, 123.87], ["M9", 938.04, 126.87], ["M9", 938.04, 144.87], ["M9", 938.04, 147.87],
]

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block/start_req*", "u_reg_block/status_ack*"]
reason = "start request and status acknowledge of the two four-phase handshakes, clk_reg to clk_core, each into a gemm_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_start_bridge/start_ack*", "u_status_bridge/status_req*", "u_status_bridge/in_reset*"]
reason = "start acknowledge, status request and the stretched core-in-reset flag, clk_core to clk_reg, each into a gemm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block/start_shape*", "u_reg_block/start_passes*", "u_reg_block/start_lane_en*"]
reason = "job configuration, held by the register block from before start_req rises until the acknowledge; the job queue loads it only on a push from the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_start_bridge/start_taken*"]
reason = "answer to a start (taken or refused), set with start_ack and held until the request falls; the register block reads it only after the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_bridge/status_word*"]
reason = "status word, held while status_req is high; the register block loads it only after the synchronised request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "raw asynchronous resets, each into the two-flop gemm_reset_sync of its own domain"
