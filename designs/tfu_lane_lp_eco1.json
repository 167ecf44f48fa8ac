{
  "top": "tfu_lane",
  "files": ["build/eco1/src/rtl/tfu_pkg.sv", "build/eco1/src/rtl/common/tfu_clock_gate.sv", "build/eco1/src/rtl/common/tfu_sram_128x64.sv", "build/eco1/src/rtl/common/tfu_sram_256x64.sv", "build/eco1/src/rtl/common/tfu_sram_64x64.sv", "build/eco1/src/rtl/common/tfu_sync.sv", "build/eco1/src/macros/fakeram_256x64.sv", "build/eco1/src/macros/fakeregfile_128x64.sv", "build/eco1/src/macros/fakeregfile_64x64.sv", "build/eco1/src/rtl/lane/tfu_accumulate.sv", "build/eco1/src/rtl/lane/tfu_lane.sv", "build/eco1/src/rtl/lane/tfu_lane_fifo.sv", "build/eco1/src/rtl/lane/tfu_lane_sequencer.sv", "build/eco1/src/rtl/lane/tfu_mac_column.sv", "build/eco1/src/rtl/lane/tfu_normalize.sv", "build/eco1/src/rtl/lane/tfu_reciprocal.sv", "build/eco1/src/rtl/lane/tfu_round.sv", "build/eco1/src/rtl/lane/tfu_weight_2d.sv", "build/eco1/src/rtl/lane/tfu_weight_bank.sv"],
  "inc": [],
  "defines": ["TFU_LOW_POWER"],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "tfu_tb", "files": ["build/eco1/src/rtl/top/tfu_cache_request.sv", "build/eco1/src/rtl/top/tfu_config.sv", "build/eco1/src/rtl/top/tfu_credit_check.sv", "build/eco1/src/rtl/top/tfu_dispatch.sv", "build/eco1/src/rtl/top/tfu_registers.sv", "build/eco1/src/rtl/top/tfu_reorder.sv", "build/eco1/src/rtl/top/tfu_request.sv", "build/eco1/src/rtl/top/tfu_reset.sv", "build/eco1/src/rtl/top/tfu_result_queue.sv", "build/eco1/src/rtl/top/tfu_return_crossbar.sv", "build/eco1/src/rtl/top/tfu_return_queue.sv", "build/eco1/src/rtl/top/tfu_walker.sv", "build/eco1/src/rtl/ordesa_tfu.sv", "build/eco1/src/model/tfu_model_pkg.sv", "build/eco1/src/tb/tfu_stimulus.sv", "build/eco1/src/tb/tfu_cache.sv", "build/eco1/src/tb/tfu_host.sv", "build/eco1/src/tb/tfu_stream_check.sv", "build/eco1/src/tb/tfu_tb.sv"], "inc": [], "data": [], "seconds": 10, "timescale": "1ns/1ps", "instance": "dut.u_lane0", "plusargs": ["+test=workload", "+test=latency", "+test=throughput +latency=10", "+test=throughput +latency=40", "+test=unaligned", "+test=random +seed=1", "+test=random +seed=2", "+test=weights", "+test=corner_rounding", "+test=reset_core", "+test=reset_cfg", "+test=reset_both"]},
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/tfu_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lp_eco.mk", "sdc": ["constraints/tfu_lane_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
