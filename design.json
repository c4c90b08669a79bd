{
  "top": "ictcp_tmo",
  "files": [
    "rtl/tmo_clock_gate.sv",
    "rtl/tmo_sync.sv",
    "rtl/tmo_reset_sync.sv",
    "rtl/tmo_delay_line.sv",
    "rtl/tmo_sram_512x32.sv",
    "rtl/tmo_video_in.sv",
    "rtl/tmo_pq_eotf.sv",
    "rtl/tmo_lms_matrix.sv",
    "rtl/tmo_pq_oetf.sv",
    "rtl/tmo_ictcp_matrix.sv",
    "rtl/tmo_spline.sv",
    "rtl/tmo_divider.sv",
    "rtl/tmo_chroma_scale.sv",
    "rtl/tmo_cordic.sv",
    "rtl/tmo_gamut_search.sv",
    "rtl/tmo_soft_knee.sv",
    "rtl/tmo_video_out.sv",
    "rtl/tmo_apb_regs.sv",
    "rtl/tmo_commit_sync.sv",
    "rtl/tmo_table_access.sv",
    "rtl/tmo_frame_store.sv",
    "rtl/ictcp_tmo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 12.698,
      "target_ns": 12.698
    },
    {
      "port": "clk_fs",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ictcp_tmo_tb",
    "files": [
      "tb/ictcp_tmo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ramp",
      "+test=gradient",
      "+test=commit",
      "+test=tables",
      "+test=hue_map",
      "+test=apb",
      "+test=reset_pix",
      "+test=reset_apb",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmo_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
