{
  "top": "nrfe_top",
  "files": [
    "build/r32/src/rtl/sram_256x64.sv",
    "build/r32/src/rtl/sram_256x32.sv",
    "build/r32/src/rtl/clock_gate.sv",
    "build/r32/src/rtl/camera_input.sv",
    "build/r32/src/rtl/correction.sv",
    "build/r32/src/rtl/gain_update.sv",
    "build/r32/src/rtl/line_delay.sv",
    "build/r32/src/rtl/tap_select.sv",
    "build/r32/src/rtl/resampler.sv",
    "build/r32/src/rtl/camera_config.sv",
    "build/r32/src/rtl/nrfe_camera.sv",
    "build/r32/src/rtl/sync_2ff.sv",
    "build/r32/src/rtl/reset_sync.sv",
    "build/r32/src/rtl/camera_pipe.sv",
    "build/r32/src/rtl/stitcher.sv",
    "build/r32/src/rtl/apb_slave.sv",
    "build/r32/src/rtl/config_bridge.sv",
    "build/r32/src/rtl/top_config.sv",
    "build/r32/src/rtl/nrfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nrfe_tb",
    "files": [
      "build/r32/src/model/nrfe_model_pkg.sv",
      "build/r32/src/tb/nrfe_tb.sv"
    ],
    "inc": [
      "build/r32/src/tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=malformed",
      "+test=tables",
      "+test=edges +then=window",
      "+test=apply",
      "+test=apply_pair",
      "+test=apply_refused",
      "+test=delays",
      "+test=reset_pix",
      "+test=reset_apb",
      "+test=clock_stopped +then=reset_both",
      "+test=registers +then=apply_marking"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r32/src/model/nrfe_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "nrfe_camera"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nrfe_top.mk",
    "sdc": [
      "constraints/nrfe_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
