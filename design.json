{
  "top": "mcr",
  "files": [
    "rtl/mcr_sync.v",
    "rtl/mcr_reset_sync.v",
    "rtl/mcr_clock_gate.v",
    "rtl/mcr_cdc.v",
    "rtl/mcr_core_registers.v",
    "rtl/mcr_config.v",
    "rtl/mcr_bank_ram.v",
    "rtl/mcr_desc_ram.v",
    "rtl/mcr_round_robin.v",
    "rtl/mcr_flit_address.v",
    "rtl/mcr_count_nine.v",
    "rtl/mcr_ingress.v",
    "rtl/mcr_admission.v",
    "rtl/mcr_free_map.v",
    "rtl/mcr_replicator.v",
    "rtl/mcr_reclaimer.v",
    "rtl/mcr_bank_arbiter.v",
    "rtl/mcr_read_crossbar.v",
    "rtl/mcr_branch.v",
    "rtl/mcr.v"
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
      "tb/mcr_tb_pkg.sv",
      "tb/mcr_upstream.sv",
      "tb/mcr_downstream.sv",
      "tb/mcr_ahb_master.sv",
      "tb/mcr_reference.sv",
      "tb/tb_mcr.sv"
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
  "model": "tb/mcr_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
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
