{
  "top": "mcr",
  "files": [
    "build/lp/src/rtl/mcr_sync.v",
    "build/lp/src/rtl/mcr_reset_sync.v",
    "build/lp/src/rtl/mcr_clock_gate.v",
    "build/lp/src/rtl/mcr_cdc.v",
    "build/lp/src/rtl/mcr_core_registers.v",
    "build/lp/src/rtl/mcr_config.v",
    "build/lp/src/rtl/mcr_bank_ram.v",
    "build/lp/src/rtl/mcr_desc_ram.v",
    "build/lp/src/rtl/mcr_round_robin.v",
    "build/lp/src/rtl/mcr_flit_address.v",
    "build/lp/src/rtl/mcr_count_nine.v",
    "build/lp/src/rtl/mcr_ingress.v",
    "build/lp/src/rtl/mcr_admission.v",
    "build/lp/src/rtl/mcr_free_map.v",
    "build/lp/src/rtl/mcr_replicator.v",
    "build/lp/src/rtl/mcr_reclaimer.v",
    "build/lp/src/rtl/mcr_bank_arbiter.v",
    "build/lp/src/rtl/mcr_read_crossbar.v",
    "build/lp/src/rtl/mcr_branch.v",
    "build/lp/src/rtl/mcr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "config": "lp/lp.mk",
    "sdc": [
      "constraints/func.sdc"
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
