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
