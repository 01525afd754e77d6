name,figure,value
gemm_tile,bench_cycles,10585
gemm_tile,bench_mac_per_lane_cycle,8
gemm_tile,cell_area_um2,5105.65
gemm_tile,core_area_um2,13543.3
gemm_tile,die_area_um2,13796.9
gemm_tile,excepted_endpoints,16
gemm_tile,exceptions,3
gemm_tile,hold_slack_ns,0.011489
gemm_tile,period_ns,1.25
gemm_tile,power_mw,60.9978
gemm_tile,setup_slack_ns,0.067437
gemm_tile,synth_cells,28101
gemm_tile,timed_endpoints,24541
gemm_tile,wire_length_um,140167
shingle_gemm,bench_cycles,10585
shingle_gemm,bench_mac_per_lane_cycle,8
shingle_gemm,cell_area_um2,5830.72
shingle_gemm,core_area_um2,141430
shingle_gemm,die_area_um2,142608
shingle_gemm,excepted_endpoints,11978
shingle_gemm,exceptions,22
shingle_gemm,hold_slack_ns,0.000791
shingle_gemm,max_delays_ns,1.25
shingle_gemm,period_ns,1.25
shingle_gemm,power_mw,538.512
shingle_gemm,setup_slack_ns,0.012487
shingle_gemm,synth_cells,18195
shingle_gemm,timed_endpoints,33092
shingle_gemm,wire_length_um,592463
