{
  "top": "nalanda_cpl",
  "files": [
    "rtl/cpl_pkg.sv",
    "rtl/cpl_sync.sv",
    "rtl/cpl_reset_sync.sv",
    "rtl/cpl_clock_gate.sv",
    "rtl/cpl_sram_2p_512x16.sv",
    "rtl/cpl_sram_2p_512x32.sv",
    "rtl/cpl_sram_1p_64x64.sv",
    "rtl/cpl_ingest.sv",
    "rtl/cpl_labeler.sv",
    "rtl/cpl_merge.sv",
    "rtl/cpl_stats.sv",
    "rtl/cpl_passthrough.sv",
    "rtl/cpl_extract.sv",
    "rtl/cpl_tipstore.sv",
    "rtl/cpl_lane.sv",
    "rtl/cpl_reduce.sv",
    "rtl/cpl_solver.sv",
    "rtl/cpl_search.sv",
    "rtl/cpl_report.sv",
    "rtl/cpl_ring.sv",
    "rtl/cpl_config_cdc.sv",
    "rtl/nalanda_cpl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nalanda_cpl_tb",
    "files": ["tb/nalanda_cpl_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=labeling",
      "+test=search",
      "+test=config",
      "+test=format",
      "+test=flags",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=3",
      "+test=backpressure +seed=5",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpl_model.py",
  "macros": ["RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/nalanda_cpl/setup.tcl", "sdc": ["constraints/nalanda_cpl.func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
