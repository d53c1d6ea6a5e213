{
  "top": "hje",
  "files": [
    "build/hje_eco/src/rtl/hje_pkg.sv",
    "build/hje_eco/src/rtl/hje_sync.sv",
    "build/hje_eco/src/rtl/hje_reset_sync.sv",
    "build/hje_eco/src/rtl/hje_clock_gate.sv",
    "build/hje_eco/src/rtl/hje_sram_256x128.sv",
    "build/hje_eco/src/rtl/hje_sram_256x32.sv",
    "build/hje_eco/src/rtl/hje_rf_128x64.sv",
    "build/hje_eco/src/rtl/hje_ingress.sv",
    "build/hje_eco/src/rtl/hje_hash.sv",
    "build/hje_eco/src/rtl/hje_scoreboard.sv",
    "build/hje_eco/src/rtl/hje_context.sv",
    "build/hje_eco/src/rtl/hje_walk.sv",
    "build/hje_eco/src/rtl/hje_lane_issue.sv",
    "build/hje_eco/src/rtl/hje_slot_bank.sv",
    "build/hje_eco/src/rtl/hje_slot_xbar.sv",
    "build/hje_eco/src/rtl/hje_head.sv",
    "build/hje_eco/src/rtl/hje_freelist.sv",
    "build/hje_eco/src/rtl/hje_egress.sv",
    "build/hje_eco/src/rtl/hje_init.sv",
    "build/hje_eco/src/rtl/hje_ring_node.sv",
    "build/hje_eco/src/rtl/hje_ring_cdc.sv",
    "build/hje_eco/src/rtl/hje_regs.sv",
    "build/hje_eco/src/rtl/hje.sv"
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
    "files": ["build/hje_eco/src/tb/hje_model.sv", "build/hje_eco/src/tb/hje_tb.sv"],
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
      "+test=ring,init_drain",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both,reset_scan",
      "+test=parity"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/hje_eco/src/tb/hje_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/hje_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_op", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
