include = "signoff/gemm_tile.limits.toml"
design = "designs/gemm_tile.json"

[files]
synth = "build/flow/gemm_tile/results/asap7/gemm_tile/base/1_2_yosys.v"
odb = "build/flow/gemm_tile/results/asap7/gemm_tile/base/6_final.odb"
gds = "build/flow/gemm_tile/results/asap7/gemm_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemm_tile.shift.sdc"]

# tile pin budgets: the top takes 60% of the period on each side of a tile pin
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
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
