name,figure,value
gemm_tile,bench_cycles,10585
gemm_tile,bench_mac_per_lane_cycle,8
gemm_tile,cell_area_um2,5181.72
gemm_tile,core_area_um2,13543.3
gemm_tile,die_area_um2,13796.9
gemm_tile,excepted_endpoints,16
gemm_tile,exceptions,4
gemm_tile,hold_slack_ns,0.011787
gemm_tile,period_ns,1.25
gemm_tile,power_mw,60.1839
gemm_tile,setup_slack_ns,0.04308
gemm_tile,synth_cells,28101
gemm_tile,timed_endpoints,19934
gemm_tile,wire_length_um,141985
