{
  "top": "dla_link",
  "files": [
    "rtl/common/dla_clock_gate.sv",
    "rtl/common/dla_clock_mux.sv",
    "rtl/common/dla_clock_mux_static.sv",
    "rtl/common/dla_reset_sync.sv",
    "rtl/common/dla_sync_bit.sv",
    "rtl/link/dla_elastic_buffer.sv",
    "rtl/link/dla_lane_align.sv",
    "rtl/link/dla_lane_deskew.sv",
    "rtl/link/dla_link_ctrl.sv",
    "rtl/link/dla_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_full_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_half_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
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
    }
  ],
  "bench": {
    "top": "dla_tb",
    "files": [
      "rtl/top/dla_top_pkg.sv",
      "rtl/top/dla_ahb_slave.sv",
      "rtl/top/dla_delay_line.sv",
      "rtl/top/dla_regs.sv",
      "rtl/top/dla_regs_core.sv",
      "rtl/top/dla_retrain_seq.sv",
      "rtl/top/dla_skew_tracker.sv",
      "rtl/top/dla_sram_128x64.sv",
      "rtl/top/dla_sync_dist.sv",
      "rtl/top/dla_top.sv",
      "model/dla_model.sv",
      "tb/dla_tb.sv"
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
    ],
    "instance": "dut.u_link0"
  },
  "spec": "doc/interface.rst",
  "model": "model/dla_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dla_link.sdc"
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
