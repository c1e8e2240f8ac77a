{
  "top": "lovech_bpu_deep",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/rf_128x64.v",
    "rtl/sram_64x256.v",
    "rtl/desc_queue.v",
    "rtl/vector_unit.v",
    "rtl/fetch_ctrl.v",
    "rtl/window_store.v",
    "rtl/interp.v",
    "rtl/pred_store.v",
    "rtl/matcher.v",
    "rtl/averager.v",
    "rtl/rv_port.v",
    "rtl/ring_node.v",
    "rtl/config_sync.v",
    "rtl/lovech_bpu.v"
  ],
  "inc": [],
  "defines": ["LOVECH_BPU_DEEP"],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_lovech_bpu",
    "files": [
      "rtl/models/fakeram_256x64.v",
      "rtl/models/fakeregfile_128x64.v",
      "rtl/models/fakeram7_64x256.v",
      "tests/deep/tb_lovech_bpu.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=zero_gap +case=workload",
      "+test=long_latency +case=workload +latency=500 +min_outstanding=16",
      "+test=backpressure +case=workload",
      "+test=core_reset +case=workload +early_rows",
      "+test=ring_reset +case=workload",
      "+test=ctrl +case=ctrl",
      "+test=tags +case=workload",
      "+test=full_queue +case=queue",
      "+test=extremes +case=extremes +then=range",
      "+test=phases +case=phases",
      "+test=ties +case=ties"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bpu_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/lovech_bpu.sdc"]},
  "goal": {"figure": "bench_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
