{
  "top": "rtb_bank",
  "files": [
    "rtl/common/rtb_pkg.sv",
    "rtl/common/rtb_icg.sv",
    "rtl/common/rtb_rst_sync.sv",
    "rtl/common/rtb_sram_256x64.sv",
    "rtl/common/rtb_sram_64x256.sv",
    "rtl/common/rtb_sync2.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtb_bank_tb",
    "files": [
      "tb/bank/rtb_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=basic",
      "+test=lead",
      "+test=order",
      "+test=credits",
      "+test=ecc",
      "+test=conflict",
      "+test=starve",
      "+test=reset",
      "+test=random",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/bank/rtb_bank_tb.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rtb_bank.func.sdc"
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
