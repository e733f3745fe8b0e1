{
  "top": "urbania_tds",
  "files": [
    "build/eco/src/rtl/tds_pkg.sv",
    "build/eco/src/rtl/tds_line_ram.sv",
    "build/eco/src/rtl/tds_clock_gate.sv",
    "build/eco/src/rtl/tds_sync.sv",
    "build/eco/src/rtl/tds_reset_sync.sv",
    "build/eco/src/rtl/band_write.sv",
    "build/eco/src/rtl/line_store.sv",
    "build/eco/src/rtl/shift_gen.sv",
    "build/eco/src/rtl/cubic_lane.sv",
    "build/eco/src/rtl/band_out.sv",
    "build/eco/src/rtl/band_mbist.sv",
    "build/eco/src/rtl/tds_band.sv",
    "build/eco/src/rtl/sensor_pipe.sv",
    "build/eco/src/rtl/pos_capture.sv",
    "build/eco/src/rtl/pos_fifo.sv",
    "build/eco/src/rtl/pos_log.sv",
    "build/eco/src/rtl/bracket.sv",
    "build/eco/src/rtl/recip_r4.sv",
    "build/eco/src/rtl/line_param.sv",
    "build/eco/src/rtl/seam_blend.sv",
    "build/eco/src/rtl/stitch_out.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/mbist_ctrl.sv",
    "build/eco/src/rtl/tds_log_ram.sv",
    "build/eco/src/rtl/urbania_tds.sv"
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
      "build/eco/src/tb/urbania_tds_tb.sv"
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
