{
  "top": "ilish_mus",
  "files": [
    "rtl/chan_rx.sv",
    "rtl/clock_gate.sv",
    "rtl/cmac_lane.sv",
    "rtl/commit_unit.sv",
    "rtl/csr_regs.sv",
    "rtl/gram_tiler.sv",
    "rtl/ilish_mus.sv",
    "rtl/log2_unit.sv",
    "rtl/rate_mult.sv",
    "rtl/rate_shift.sv",
    "rtl/rate_unit.sv",
    "rtl/recip_unit.sv",
    "rtl/res_tx.sv",
    "rtl/reset_sync.sv",
    "rtl/select_ctrl.sv",
    "rtl/sequencer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "clk_reg",
      "period_ns": 1.8084,
      "target_ns": 1.8084
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilish_mus_tb",
    "files": [
      "tb/stream_checker.sv",
      "tb/axi_lite_checker.sv",
      "tb/ilish_mus_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=corners +cases=scales",
      "+test=random +seed=1 +cases=random1",
      "+test=random +seed=2 +cases=random2 +first_beat",
      "+test=errors",
      "+test=stalls",
      "+test=registers",
      "+test=resets",
      "+test=sweep",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=mingain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ilish_mus_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ilish_mus_func.sdc"
    ]
  },
  "goal": {
    "figure": "selection_cycles_four_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
