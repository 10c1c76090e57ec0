{
  "top": "calne_rtb",
  "files": [
    "rtl/common/rtb_pkg.sv",
    "rtl/common/rtb_icg.sv",
    "rtl/common/rtb_rst_sync.sv",
    "rtl/common/rtb_sram_256x64.sv",
    "rtl/common/rtb_sram_64x256.sv",
    "rtl/common/rtb_sync2.sv",
    "rtl/bank/*.sv",
    "rtl/tracker/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "tx_rst_n",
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
    "top": "calne_rtb_tb",
    "files": [
      "tb/top/calne_rtb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=oneflit",
      "+test=replay",
      "+test=timeout",
      "+test=retry",
      "+test=ecc",
      "+test=full",
      "+test=txreset",
      "+test=rxreset",
      "+test=starve",
      "+test=backpressure",
      "+test=workload +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/top/calne_rtb_tb.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "rtb_bank",
    "rtb_tracker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/calne_rtb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
