{
  "top": "aw_lane",
  "files": [
    "rtl/aw_pkg.sv",
    "rtl/aw_sram_2p_256x32.sv",
    "rtl/aw_clock_gate.sv",
    "rtl/aw_reset_sync.sv",
    "rtl/aw_lane.sv",
    "rtl/aw_lane_seq.sv",
    "rtl/aw_feedthrough.sv",
    "rtl/aw_line_buf.sv",
    "rtl/aw_row_coef.sv",
    "rtl/aw_row_axis.sv",
    "rtl/aw_row_step.sv",
    "rtl/aw_fwd_diff.sv",
    "rtl/aw_fwd_axis.sv",
    "rtl/aw_window.sv",
    "rtl/aw_pixel_sel.sv",
    "rtl/aw_bilinear.sv",
    "rtl/aw_row_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.33,
      "target_ns": 8.33
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "aw_tb",
    "files": [
      "rtl/aw_sync.sv",
      "rtl/aw_sram_1p_256x32.sv",
      "rtl/aw_sram_1p_512x64.sv",
      "rtl/aw_top.sv",
      "rtl/aw_ingress.sv",
      "rtl/aw_egress.sv",
      "rtl/aw_field_seq.sv",
      "rtl/aw_fit.sv",
      "rtl/aw_mac.sv",
      "rtl/aw_mark_port.sv",
      "rtl/aw_apb_if.sv",
      "rtl/aw_regs.sv",
      "tb/aw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=halo",
      "+test=fields",
      "+test=marks",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=apb",
      "+test=core_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aw_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/aw_lane/config.mk",
    "sdc": [
      "flow/sdc/aw_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
