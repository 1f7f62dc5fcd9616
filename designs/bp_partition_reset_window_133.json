{
  "top": "bp_partition",
  "files": [
    "build/reset_window/rtl/bp_clock_gate.sv",
    "build/reset_window/rtl/bp_sram_512x64.sv",
    "build/reset_window/rtl/bp_lane.sv",
    "build/reset_window/rtl/bp_view_store.sv",
    "build/reset_window/rtl/bp_part_ctrl.sv",
    "build/reset_window/rtl/bp_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rata_bp_tb",
    "instance": "dut.u_part0",
    "files": [
      "build/reset_window/rtl/bp_apb_regs.sv",
      "build/reset_window/rtl/bp_apb_slave.sv",
      "build/reset_window/rtl/bp_band_acc.sv",
      "build/reset_window/rtl/bp_bilinear.sv",
      "build/reset_window/rtl/bp_cordic.sv",
      "build/reset_window/rtl/bp_core_regs.sv",
      "build/reset_window/rtl/bp_index_gen.sv",
      "build/reset_window/rtl/bp_isqrt.sv",
      "build/reset_window/rtl/bp_pix_out.sv",
      "build/reset_window/rtl/bp_proj_in.sv",
      "build/reset_window/rtl/bp_resample.sv",
      "build/reset_window/rtl/bp_resample_walk.sv",
      "build/reset_window/rtl/bp_reset_sync.sv",
      "build/reset_window/rtl/bp_sram_256x32.sv",
      "build/reset_window/rtl/bp_sweep.sv",
      "build/reset_window/rtl/bp_sync.sv",
      "build/reset_window/rtl/rata_bp.sv",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
      "build/reset_window/tb/rata_bp_tb.sv"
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
