{
  "top": "tfu_lane",
  "files": ["rtl/tfu_pkg.sv", "rtl/common/tfu_clock_gate.sv", "rtl/common/tfu_sram_128x64.sv", "rtl/common/tfu_sram_256x64.sv", "rtl/common/tfu_sram_64x64.sv", "rtl/common/tfu_sync.sv", "macros/fakeram_256x64.sv", "macros/fakeregfile_128x64.sv", "macros/fakeregfile_64x64.sv", "rtl/lane/tfu_accumulate.sv", "rtl/lane/tfu_lane.sv", "rtl/lane/tfu_lane_fifo.sv", "rtl/lane/tfu_lane_sequencer.sv", "rtl/lane/tfu_mac_column.sv", "rtl/lane/tfu_normalize.sv", "rtl/lane/tfu_reciprocal.sv", "rtl/lane/tfu_round.sv", "rtl/lane/tfu_weight_2d.sv", "rtl/lane/tfu_weight_bank.sv"],
  "inc": [],
  "defines": ["TFU_LOW_POWER"],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "tfu_tb", "files": ["rtl/top/tfu_cache_request.sv", "rtl/top/tfu_config.sv", "rtl/top/tfu_credit_check.sv", "rtl/top/tfu_dispatch.sv", "rtl/top/tfu_registers.sv", "rtl/top/tfu_reorder.sv", "rtl/top/tfu_request.sv", "rtl/top/tfu_reset.sv", "rtl/top/tfu_result_queue.sv", "rtl/top/tfu_return_crossbar.sv", "rtl/top/tfu_return_queue.sv", "rtl/top/tfu_walker.sv", "rtl/ordesa_tfu.sv", "model/tfu_model_pkg.sv", "tb/tfu_stimulus.sv", "tb/tfu_cache.sv", "tb/tfu_host.sv", "tb/tfu_stream_check.sv", "tb/tfu_tb.sv"], "inc": [], "data": [], "seconds": 10, "timescale": "1ns/1ps", "instance": "dut.u_lane0", "plusargs": ["+test=workload", "+test=latency", "+test=throughput +latency=10", "+test=throughput +latency=40", "+test=unaligned", "+test=random +seed=1", "+test=random +seed=2", "+test=weights", "+test=corner", "+test=reset_core", "+test=reset_cfg", "+test=reset_both"]},
  "spec": "doc/specification.rst",
  "model": "model/tfu_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lp.mk", "sdc": ["constraints/tfu_lane_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
