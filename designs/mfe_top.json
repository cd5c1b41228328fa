{
  "top": "mfe_top",
  "files": [
    "rtl/mfe_pkg.sv",
    "rtl/mfe_sram_64x64.sv",
    "rtl/mfe_sram_256x64.sv",
    "rtl/mfe_march.sv",
    "rtl/slice_linebuf.sv",
    "rtl/slice_lane.sv",
    "rtl/slice_count.sv",
    "rtl/slice_accum.sv",
    "rtl/slice_matcher.sv",
    "rtl/slice_mbist.sv",
    "rtl/mfe_slice.sv",
    "rtl/mfe_sync.sv",
    "rtl/mfe_clock_gate.sv",
    "rtl/mfe_clamp.sv",
    "rtl/mfe_ingress.sv",
    "rtl/mfe_distributor.sv",
    "rtl/mfe_threshold.sv",
    "rtl/mfe_window.sv",
    "rtl/mfe_collector.sv",
    "rtl/mfe_power.sv",
    "rtl/mfe_tap.sv",
    "rtl/mfe_mbist.sv",
    "rtl/mfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mfe_tb",
    "files": [
      "tb/mfe_tb_pkg.sv",
      "tb/mfe_tb_tap.sv",
      "tb/mfe_tb_flags.sv",
      "tb/mfe_tb_vectors.sv",
      "tb/mfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=diagonal",
      "+test=static",
      "+test=moving",
      "+test=rows126",
      "+test=power",
      "+test=resets",
      "+test=vec_stall",
      "+test=late_release",
      "+test=fault_race",
      "+test=power_again"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "mfe_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mfe_top/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
