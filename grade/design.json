{
  "top": "mcr",
  "files": [
    "grade/rtl/mcr_sync.v",
    "grade/rtl/mcr_reset_sync.v",
    "grade/rtl/mcr_clock_gate.v",
    "grade/rtl/mcr_cdc.v",
    "grade/rtl/mcr_core_registers.v",
    "grade/rtl/mcr_config.v",
    "grade/rtl/mcr_bank_ram.v",
    "grade/rtl/mcr_desc_ram.v",
    "grade/rtl/mcr_round_robin.v",
    "grade/rtl/mcr_flit_address.v",
    "grade/rtl/mcr_count_nine.v",
    "grade/rtl/mcr_ingress.v",
    "grade/rtl/mcr_admission.v",
    "grade/rtl/mcr_free_map.v",
    "grade/rtl/mcr_replicator.v",
    "grade/rtl/mcr_reclaimer.v",
    "grade/rtl/mcr_bank_arbiter.v",
    "grade/rtl/mcr_read_crossbar.v",
    "grade/rtl/mcr_front_next.v",
    "grade/rtl/mcr_branch.v",
    "grade/rtl/mcr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_mcr",
    "files": [
      "build/eco/src/tb/mcr_tb_pkg.sv",
      "build/eco/src/tb/mcr_upstream.sv",
      "build/eco/src/tb/mcr_downstream.sv",
      "build/eco/src/tb/mcr_ahb_master.sv",
      "build/eco/src/tb/mcr_reference.sv",
      "build/eco/src/tb/tb_mcr.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fanout4_single",
      "+test=latency",
      "+test=pool_reserve",
      "+test=stall",
      "+test=write_vs_read",
      "+test=errors",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/mcr_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/grade.mk",
    "sdc": [
      "constraints/func_1200.sdc"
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
