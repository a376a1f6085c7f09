{
  "top": "dla_top",
  "files": [
    "build/eco/src/rtl/common/dla_clock_gate.sv",
    "build/eco/src/rtl/common/dla_clock_mux.sv",
    "build/eco/src/rtl/common/dla_clock_mux_static.sv",
    "build/eco/src/rtl/common/dla_reset_sync.sv",
    "build/eco/src/rtl/common/dla_sync_bit.sv",
    "build/eco/src/rtl/link/dla_elastic_buffer.sv",
    "build/eco/src/rtl/link/dla_lane_align.sv",
    "build/eco/src/rtl/link/dla_lane_deskew.sv",
    "build/eco/src/rtl/link/dla_link_ctrl.sv",
    "build/eco/src/rtl/link/dla_link.sv",
    "build/eco/src/rtl/top/dla_top_pkg.sv",
    "build/eco/src/rtl/top/dla_ahb_slave.sv",
    "build/eco/src/rtl/top/dla_delay_line.sv",
    "build/eco/src/rtl/top/dla_regs.sv",
    "build/eco/src/rtl/top/dla_regs_core.sv",
    "build/eco/src/rtl/top/dla_retrain_seq.sv",
    "build/eco/src/rtl/top/dla_skew_tracker.sv",
    "build/eco/src/rtl/top/dla_sram_128x64.sv",
    "build/eco/src/rtl/top/dla_sync_dist.sv",
    "build/eco/src/rtl/top/dla_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_full_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_full_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_full_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_full_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_half_clk_0",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_half_clk_1",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_half_clk_2",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_half_clk_3",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dla_tb",
    "files": [
      "build/eco/src/model/dla_model.sv",
      "build/eco/src/tb/dla_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=half_rate",
      "+test=pads",
      "+test=lockstep",
      "+test=rate_switch",
      "+test=resets",
      "+test=resets +rate=half",
      "+test=errors",
      "+test=registers",
      "+test=latency",
      "+test=latency +rate=half",
      "+test=relock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/dla_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "dla_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dla_top.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
