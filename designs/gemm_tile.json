{
  "top": "gemm_tile",
  "files": [
    "rtl/gemm_pkg.sv",
    "rtl/gemm_tile.sv",
    "rtl/gemm_tile_ingress.sv",
    "rtl/gemm_act_buffer.sv",
    "rtl/gemm_lane.sv",
    "rtl/gemm_fp8_decode.sv",
    "rtl/gemm_carry_save.sv",
    "rtl/gemm_leading_zeros.sv",
    "rtl/gemm_fp32_add.sv",
    "rtl/gemm_acc_bank.sv",
    "rtl/gemm_tile_control.sv",
    "rtl/gemm_drain_port.sv",
    "rtl/gemm_sram_sp256x64.sv",
    "rtl/gemm_sram_tp128x64.sv",
    "rtl/gemm_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tb_shingle_gemm",
    "files": [
      "rtl/shingle_gemm.sv",
      "rtl/gemm_reset_sync.sv",
      "rtl/gemm_sync.sv",
      "rtl/gemm_weight_ingress.sv",
      "rtl/gemm_weight_fifo.sv",
      "rtl/gemm_job_queue.sv",
      "rtl/gemm_sequencer.sv",
      "rtl/gemm_broadcast.sv",
      "rtl/gemm_corridor_stage.sv",
      "rtl/gemm_act_distributor.sv",
      "rtl/gemm_drain_controller.sv",
      "rtl/gemm_chain_stage.sv",
      "rtl/gemm_result_gearbox.sv",
      "rtl/gemm_result_buffer.sv",
      "rtl/gemm_reg_block.sv",
      "rtl/gemm_start_bridge.sv",
      "rtl/gemm_status_bridge.sv",
      "tb/tb_shingle_gemm.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=small_n",
      "+test=stalls +seed=1",
      "+test=batches",
      "+test=drain",
      "+test=lanes",
      "+test=queued",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=largest",
      "+test=stalls +seed=2 +case=queued"
    ],
    "instance": "dut.gen_tile[0].u_tile"
  },
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/gemm_tile/config.mk",
    "sdc": [
      "constraints/gemm_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_per_lane_cycle",
    "claimed": null
  },
  "spec": "doc/specification.rst",
  "model": "model/gemm.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}