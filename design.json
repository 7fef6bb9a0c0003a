{
  "top": "rtmr_top",
  "files": [
    "rtl/rtmr_clock_gate.sv",
    "rtl/rtmr_clock_mux.sv",
    "rtl/rtmr_sync_bit.sv",
    "rtl/rtmr_reset_sync.sv",
    "rtl/rtmr_rx_port.sv",
    "rtl/rtmr_elastic_buffer.sv",
    "rtl/rtmr_os_parser.sv",
    "rtl/rtmr_os_modifier.sv",
    "rtl/rtmr_tx_fifo.sv",
    "rtl/rtmr_eq_tracker.sv",
    "rtl/rtmr_lane.sv",
    "rtl/rtmr_sram_128x64.sv",
    "rtl/rtmr_pacing.sv",
    "rtl/rtmr_negotiation.sv",
    "rtl/rtmr_trace.sv",
    "rtl/rtmr_core_status.sv",
    "rtl/rtmr_ahb_slave.sv",
    "rtl/rtmr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "us_rx_clk_0",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "us_rx_clk_1",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "us_rx_clk_2",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "us_rx_clk_3",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "us_rx_clk_4",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "us_rx_clk_5",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "us_rx_clk_6",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "us_rx_clk_7",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "ds_rx_clk_0",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "ds_rx_clk_1",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "ds_rx_clk_2",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "ds_rx_clk_3",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "ds_rx_clk_4",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "ds_rx_clk_5",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "ds_rx_clk_6",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "ds_rx_clk_7",
      "period_ns": 0.997,
      "target_ns": 0.997
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "test_clk",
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
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "us_rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "us_rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "us_rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "us_rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "us_rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "us_rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "us_rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "us_rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "ds_rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "ds_rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "ds_rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "ds_rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ds_rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "ds_rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "ds_rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "ds_rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rtmr_tb",
    "files": [
      "model/rtmr_model_pkg.sv",
      "tb/rtmr_tb_pkg.sv",
      "tb/rtmr_tb_ahb.sv",
      "tb/rtmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=rate32",
      "+test=txslow",
      "+test=resets",
      "+test=fabric",
      "+test=lanes",
      "+test=armskew",
      "+test=trace",
      "+test=ts1filter",
      "+test=tags",
      "+test=relock",
      "+test=mismatch"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/specification.rst",
  "model": "model/rtmr_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "rtmr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtmr_top.tcl",
    "sdc": [
      "constraints/rtmr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
