{
  "top": "urbania_tds",
  "files": [
    "rtl/tds_pkg.sv",
    "rtl/tds_line_ram.sv",
    "rtl/tds_clock_gate.sv",
    "rtl/tds_sync.sv",
    "rtl/tds_reset_sync.sv",
    "rtl/band_write.sv",
    "rtl/line_store.sv",
    "rtl/shift_gen.sv",
    "rtl/cubic_lane.sv",
    "rtl/band_out.sv",
    "rtl/band_mbist.sv",
    "rtl/tds_band.sv",
    "rtl/sensor_pipe.sv",
    "rtl/pos_capture.sv",
    "rtl/pos_fifo.sv",
    "rtl/pos_log.sv",
    "rtl/bracket.sv",
    "rtl/recip_r4.sv",
    "rtl/line_param.sv",
    "rtl/seam_blend.sv",
    "rtl/stitch_out.sv",
    "rtl/reg_port.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/tds_log_ram.sv",
    "rtl/urbania_tds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pos_clk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pos_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "urbania_tds_tb",
    "files": [
      "tb/urbania_tds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_pos",
      "+test=registers",
      "+test=position",
      "+test=windows",
      "+test=seams",
      "+test=pairing",
      "+test=start",
      "+test=hold",
      "+test=mbist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tds_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "tds_band"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/urbania_tds/setup.tcl",
    "sdc": [
      "constraints/urbania_tds.func.sdc"
    ]
  },
  "goal": {
    "figure": "line_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low Latency Digit-Recurrence Reciprocal and Square-Root Reciprocal Algorithm and Architecture"
    ]
  }
}
