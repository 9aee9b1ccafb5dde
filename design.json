{
  "top": "ctt_top",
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
    "rtl/ctt_lane.sv",
    "rtl/ctt_sram_cal.sv",
    "rtl/ctt_sram_map.sv",
    "rtl/ctt_sram_exp.sv",
    "rtl/top_aligner.sv",
    "rtl/top_calfeed.sv",
    "rtl/top_apb_core.sv",
    "rtl/top_apb.sv",
    "rtl/top_map.sv",
    "rtl/top_seed.sv",
    "rtl/top_cluster.sv",
    "rtl/top_compare.sv",
    "rtl/top_output.sv",
    "rtl/ctt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.559,
      "target_ns": 1.559
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.559,
      "target_ns": 1.559
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.559,
      "target_ns": 1.559
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.559,
      "target_ns": 1.559
    },
    {
      "port": "rx_clk4",
      "period_ns": 1.559,
      "target_ns": 1.559
    },
    {
      "port": "rx_clk5",
      "period_ns": 1.559,
      "target_ns": 1.559
    },
    {
      "port": "rx_clk6",
      "period_ns": 1.559,
      "target_ns": 1.559
    },
    {
      "port": "rx_clk7",
      "period_ns": 1.559,
      "target_ns": 1.559
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctt_top_tb",
    "files": [
      "tb/ctt_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=deskew_min",
      "+test=deskew_max",
      "+test=deskew +seed=2 +release=mid",
      "+test=resets",
      "+test=apb_traffic",
      "+test=vertex",
      "+test=seeds",
      "+test=workload"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/spec.rst",
  "model": "model/ctt_model/__init__.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "ctt_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctt_top/config.mk",
    "sdc": [
      "constraints/ctt_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_crossing_cycles",
    "claimed": 28
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
