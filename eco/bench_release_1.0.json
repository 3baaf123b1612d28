{
  "top": "nrfe_top",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/camera_input.sv",
    "rtl/correction.sv",
    "rtl/gain_update.sv",
    "rtl/line_delay.sv",
    "rtl/tap_select.sv",
    "rtl/resampler.sv",
    "rtl/camera_config.sv",
    "rtl/nrfe_camera.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/camera_pipe.sv",
    "rtl/stitcher.sv",
    "rtl/apb_slave.sv",
    "rtl/config_bridge.sv",
    "rtl/top_config.sv",
    "rtl/nrfe_top.sv"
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
      "model/nrfe_model_pkg.sv",
      "build/eco/bench_1.0/tb/nrfe_tb.sv"
    ],
    "inc": [
      "build/eco/bench_1.0/tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=apply_pair"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nrfe_model_pkg.sv",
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
