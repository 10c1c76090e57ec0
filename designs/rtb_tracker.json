{
  "top": "rtb_tracker",
  "files": [
    "rtl/common/rtb_pkg.sv",
    "rtl/common/rtb_icg.sv",
    "rtl/common/rtb_rst_sync.sv",
    "rtl/common/rtb_sram_256x64.sv",
    "rtl/common/rtb_sram_64x256.sv",
    "rtl/common/rtb_sync2.sv",
    "rtl/tracker/*.sv"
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
    "port": "rst_n",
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
    "top": "rtb_tracker_tb",
    "files": [
      "tb/tracker/rtb_tracker_env.sv",
      "tb/tracker/rtb_tracker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=full +seed=1",
      "+test=r4 +seed=1",
      "+test=r5 +seed=1",
      "+test=r6 +seed=1",
      "+test=r7 +seed=1",
      "+test=retry +seed=1",
      "+test=races +seed=1",
      "+test=meta +seed=1",
      "+test=txreset +seed=1",
      "+test=rxreset +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tracker/rtb_tracker_env.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rtb_tracker.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
