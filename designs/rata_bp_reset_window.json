{
  "top": "rata_bp",
  "files": ["build/reset_window/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "apb_pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rata_bp_tb",
    "files": ["build/reset_window/tb/rata_bp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=changes",
      "+test=band0",
      "+test=band63",
      "+test=pos_full",
      "+test=neg_full",
      "+test=stalls",
      "+test=framing",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=regs",
      "+test=bands1_2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rata_model.py",
  "macros": [
    {"name": "RM_IHPSG13_1P_512x64_c2_bm_bist", "defines": ["FUNCTIONAL"]},
    {"name": "RM_IHPSG13_1P_256x32_c2_bm_bist", "defines": ["FUNCTIONAL"]},
    {"name": "bp_partition", "design": "designs/bp_partition_reset_window.json"}
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/rata_bp.func.sdc", "constraints/rata_bp.shift.sdc"]
  },
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["doc/specification.rst", "doc/interface.rst"]
  }
}
