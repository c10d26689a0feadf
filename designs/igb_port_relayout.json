{
  "top": "igb_port",
  "files": [
    "build/relayout/src/rtl/common/*.sv",
    "build/relayout/src/rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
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
    "top": "igb_tb",
    "files": [
      "build/relayout/src/rtl/top/*.sv",
      "build/relayout/src/tb/igb_ref_model.sv",
      "build/relayout/src/tb/igb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overload_min",
      "+test=line_rate+line_rate_short+line_rate_short_full+single_port_64",
      "+test=errors",
      "+test=trim",
      "+test=config+stag_class+stag_config+stag_edge+config_pool",
      "+test=credit",
      "+test=order",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_min",
      "+test=collide"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "build/relayout/src/tb/igb_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spare.mk",
    "sdc": [
      "constraints/igb_port.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
