{
  "top": "dla_link",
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
    "build/eco/src/rtl/link/dla_link.sv"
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
    }
  ],
  "bench": {
    "top": "dla_tb",
    "files": [
      "build/eco/src/rtl/top/dla_top_pkg.sv",
      "build/eco/src/rtl/top/dla_ahb_slave.sv",
      "build/eco/src/rtl/top/dla_delay_line.sv",
      "build/eco/src/rtl/top/dla_regs.sv",
      "build/eco/src/rtl/top/dla_regs_core.sv",
      "build/eco/src/rtl/top/dla_retrain_seq.sv",
      "build/eco/src/rtl/top/dla_skew_tracker.sv",
      "build/eco/src/rtl/top/dla_sram_128x64.sv",
      "build/eco/src/rtl/top/dla_sync_dist.sv",
      "build/eco/src/rtl/top/dla_top.sv",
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
    ],
    "instance": "dut.u_link0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/dla_model.sv",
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
