{
  "top": "travertine_eye",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/lane/lane_adc_capture.sv",
    "rtl/lane/lane_ctle.sv",
    "rtl/lane/lane_ffe.sv",
    "rtl/lane/lane_dfe.sv",
    "rtl/lane/lane_ted.sv",
    "rtl/lane/lane_loop.sv",
    "rtl/lane/lane_adapt.sv",
    "rtl/lane/lane_label.sv",
    "rtl/lane/lane_window.sv",
    "rtl/lane/lane_settings.sv",
    "rtl/lane/lane_elastic_buffer.sv",
    "rtl/lane/eye_lane.sv",
    "rtl/top/sram_1r1w_128x64.sv",
    "rtl/top/hist_bin.sv",
    "rtl/top/hist_bank.sv",
    "rtl/top/arm_unit.sv",
    "rtl/top/readout.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/travertine_eye.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "lane0_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lane1_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lane2_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lane3_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "travertine_eye_tb",
    "files": [
      "tb/adc_channel_pkg.sv",
      "tb/lane_model_pkg.sv",
      "tb/hist_model_pkg.sv",
      "tb/travertine_eye_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=ppm +seed=2",
      "+test=reset_each",
      "+test=reset_min",
      "+test=counters",
      "+test=window",
      "+test=control",
      "+test=saturation",
      "+test=reset_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": [
    "tb/lane_model_pkg.sv",
    "tb/hist_model_pkg.sv"
  ],
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/model/fakeregfile_128x64.sv"
    },
    {
      "name": "eye_lane",
      "hardened": true
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/travertine_eye.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
