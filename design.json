{
  "top": "pontoise_asp",
  "files": [
    "rtl/asp_word_place.v",
    "rtl/asp_sync.v",
    "rtl/asp_reset_sync.v",
    "rtl/asp_clock_gate.v",
    "rtl/asp_sram_256x64.v",
    "rtl/asp_sram_256x32.v",
    "rtl/asp_reset_ctrl.v",
    "rtl/asp_ingress.v",
    "rtl/asp_pack_lane.v",
    "rtl/asp_bank.v",
    "rtl/asp_stage.v",
    "rtl/asp_commit.v",
    "rtl/asp_axi.v",
    "rtl/asp_unpack_lane.v",
    "rtl/asp_refetch.v",
    "rtl/asp_regs.v",
    "rtl/asp_apb.v",
    "rtl/pontoise_asp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pontoise_asp_tb",
    "files": [
      "tb/asp_tb_l2_memory.sv",
      "tb/pontoise_asp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=wrap",
      "+test=largest",
      "+test=errors",
      "+test=frees",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=min_resets",
      "+test=registers",
      "+test=collisions",
      "+test=w_port"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/asp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_rate_permille",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
