include = "signoff/shingle_gemm.limits.toml"
design = "designs/shingle_gemm.json"
patience = 4

[files]
synth = "build/flow/shingle_gemm/results/asap7/shingle_gemm/base/1_2_yosys.v"
odb = "build/flow/shingle_gemm/results/asap7/shingle_gemm/base/6_final.odb"
gds = "build/flow/shingle_gemm/results/asap7/shingle_gemm/base/6_final.gds"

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
lef = "build/flow/gemm_tile/views/gemm_tile.lef"
gds = "build/flow/gemm_tile/results/asap7/gemm_tile/base/6_final.gds"
lib = { slow = "build/flow/gemm_tile/views/gemm_tile_slow.lib", fast = "build/flow/gemm_tile/views/gemm_tile_fast.lib", typical = "build/flow/gemm_tile/views/gemm_tile_typical.lib" }
report = "build/signoff/gemm_tile/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"
