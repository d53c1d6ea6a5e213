{
  "top": "hje",
  "files": [
    "rtl/hje_pkg.sv",
    "rtl/hje_sync.sv",
    "rtl/hje_reset_sync.sv",
    "rtl/hje_clock_gate.sv",
    "rtl/hje_sram_256x128.sv",
    "rtl/hje_sram_256x32.sv",
    "rtl/hje_rf_128x64.sv",
    "rtl/hje_ingress.sv",
    "rtl/hje_hash.sv",
    "rtl/hje_scoreboard.sv",
    "rtl/hje_context.sv",
    "rtl/hje_walk.sv",
    "rtl/hje_lane_issue.sv",
    "rtl/hje_slot_bank.sv",
    "rtl/hje_slot_xbar.sv",
    "rtl/hje_head.sv",
    "rtl/hje_freelist.sv",
    "rtl/hje_egress.sv",
    "rtl/hje_init.sv",
    "rtl/hje_ring_node.sv",
    "rtl/hje_ring_cdc.sv",
    "rtl/hje_regs.sv",
    "rtl/hje.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hje_tb",
    "files": ["tb/hje_model.sv", "tb/hje_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=latency",
      "+test=workload",
      "+test=hazard",
      "+test=delete",
      "+test=full",
      "+test=backpressure",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both,reset_scan",
      "+test=parity"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hje_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/hje_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_op", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
