{
  "top": "bp_partition",
  "files": [
    "build/read_skip/rtl/bp_clock_gate.sv",
    "build/read_skip/rtl/bp_sram_512x64.sv",
    "build/read_skip/rtl/bp_lane.sv",
    "build/read_skip/rtl/bp_view_store.sv",
    "build/read_skip/rtl/bp_part_ctrl.sv",
    "build/read_skip/rtl/bp_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rata_bp_tb",
    "instance": "dut.u_part0",
    "files": [
      "build/read_skip/rtl/bp_apb_regs.sv",
      "build/read_skip/rtl/bp_apb_slave.sv",
      "build/read_skip/rtl/bp_band_acc.sv",
      "build/read_skip/rtl/bp_bilinear.sv",
      "build/read_skip/rtl/bp_cordic.sv",
      "build/read_skip/rtl/bp_core_regs.sv",
      "build/read_skip/rtl/bp_index_gen.sv",
      "build/read_skip/rtl/bp_isqrt.sv",
      "build/read_skip/rtl/bp_pix_out.sv",
      "build/read_skip/rtl/bp_proj_in.sv",
      "build/read_skip/rtl/bp_resample.sv",
      "build/read_skip/rtl/bp_resample_walk.sv",
      "build/read_skip/rtl/bp_reset_sync.sv",
      "build/read_skip/rtl/bp_sram_256x32.sv",
      "build/read_skip/rtl/bp_sweep.sv",
      "build/read_skip/rtl/bp_sync.sv",
      "build/read_skip/rtl/rata_bp.sv",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
      "build/read_skip/tb/rata_bp_tb.sv"
    ],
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
    {"name": "RM_IHPSG13_1P_512x64_c2_bm_bist", "defines": ["FUNCTIONAL"]}
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/bp_partition.func.sdc", "constraints/bp_partition.shift.sdc"]
  },
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["doc/specification.rst", "doc/interface.rst"]
  }
}
