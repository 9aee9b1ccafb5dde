{
  "top": "ctt_lane",
  "files": [
    "rtl/ctt_pkg.sv",
    "rtl/ctt_sync.sv",
    "rtl/ctt_reset_sync.sv",
    "rtl/ctt_clock_gate.sv",
    "rtl/ctt_clock_mux.sv",
    "rtl/nr_recip.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_ebuf.sv",
    "rtl/lane_unpack.sv",
    "rtl/lane_history.sv",
    "rtl/lane_fit.sv",
    "rtl/ctt_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "rx_clk",
      "period_ns": 1.559,
      "target_ns": 1.559
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctt_lane_tb",
    "files": [
      "tb/ctt_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=fit",
      "+test=crc",
      "+test=lock",
      "+test=link_reset",
      "+test=overwrite"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/spec.rst",
  "model": "model/ctt_model/__init__.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctt_lane/config.mk",
    "sdc": [
      "constraints/ctt_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
