{
  "top": "ame",
  "files": [
    "rtl/ame.v",
    "rtl/ame_affine.v",
    "rtl/ame_affine_map.v",
    "rtl/ame_alloc.v",
    "rtl/ame_array.v",
    "rtl/ame_clock_gate.v",
    "rtl/ame_cost.v",
    "rtl/ame_cu_store.v",
    "rtl/ame_fill.v",
    "rtl/ame_job.v",
    "rtl/ame_lane.v",
    "rtl/ame_reset.v",
    "rtl/ame_ring.v",
    "rtl/ame_search.v",
    "rtl/ame_shuffle.v",
    "rtl/ame_sram_bank.v",
    "rtl/ame_sram_cu.v",
    "rtl/ame_sync.v",
    "rtl/ame_window.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "ame_tb",
    "files": ["tb/ame_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=limits",
      "+test=framing",
      "+test=core_reset",
      "+test=ring",
      "+test=fills",
      "+test=turnaround",
      "+test=random",
      "+test=overlap",
      "+test=early_limits",
      "+test=overlap_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ame_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ame_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
