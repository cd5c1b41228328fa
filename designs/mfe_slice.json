{
  "top": "mfe_slice",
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
    "rtl/mfe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 6.45,
      "target_ns": 6.45
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "mfe_slice_tb",
    "files": [
      "tb/mfe_tb_pkg.sv",
      "tb/mfe_tb_slice.sv",
      "tb/slice/mfe_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 25,
    "plusargs": [
      "+scene=workload +slice=0",
      "+scene=diagonal +slice=1",
      "+scene=diagonal +slice=3",
      "+scene=moving +slice=2",
      "+scene=static +slice=3",
      "+scene=rows126up +slice=1",
      "+scene=rows126 +slice=2",
      "+scene=workload +slice=2 +event=bist",
      "+scene=workload +slice=3 +event=afterbist",
      "+scene=workload +slice=0 +event=idlebist",
      "+scene=diagonal +slice=1 +event=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mfe_slice/func.sdc"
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
