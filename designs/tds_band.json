{
  "top": "tds_band",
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
    "rtl/tds_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "urbania_tds_tb",
    "files": [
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
      "rtl/urbania_tds.sv",
      "tb/urbania_tds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_band0",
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
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tds_band/setup.tcl",
    "sdc": [
      "constraints/tds_band.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low Latency Digit-Recurrence Reciprocal and Square-Root Reciprocal Algorithm and Architecture"
    ]
  }
}
