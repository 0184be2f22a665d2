{
  "top": "pic",
  "files": [
    "rtl/pic_pkg.sv",
    "rtl/pic_sync.sv",
    "rtl/pic_clock_gate.sv",
    "rtl/pic_sram_acc.sv",
    "rtl/pic_sram_grid.sv",
    "rtl/pic_re_in.sv",
    "rtl/pic_seq_gen.sv",
    "rtl/pic_pilot_extract.sv",
    "rtl/pic_pilot_rf.sv",
    "rtl/pic_lane.sv",
    "rtl/pic_bank_sched.sv",
    "rtl/pic_phasor_gen.sv",
    "rtl/pic_metric.sv",
    "rtl/pic_cancel.sv",
    "rtl/pic_grid_ctrl.sv",
    "rtl/pic_re_out.sv",
    "rtl/pic_ring.sv",
    "rtl/pic_ctrl.sv",
    "rtl/pic.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_pic", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_pic_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pic_tb",
    "files": ["tb/pic_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=nrs",
      "+test=sfstart",
      "+test=stalls",
      "+test=spacing",
      "+test=ringmid",
      "+test=resets",
      "+test=ringreset",
      "+test=unstored",
      "+test=lateburst",
      "+test=resetcapture",
      "+test=resetupdate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pic_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/pic.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
