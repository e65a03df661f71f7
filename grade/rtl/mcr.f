grade/rtl/mcr_sync.v
grade/rtl/mcr_reset_sync.v
grade/rtl/mcr_clock_gate.v
grade/rtl/mcr_cdc.v
grade/rtl/mcr_core_registers.v
grade/rtl/mcr_config.v
grade/rtl/mcr_bank_ram.v
grade/rtl/mcr_desc_ram.v
grade/rtl/mcr_round_robin.v
grade/rtl/mcr_flit_address.v
grade/rtl/mcr_count_nine.v
grade/rtl/mcr_ingress.v
grade/rtl/mcr_admission.v
grade/rtl/mcr_free_map.v
grade/rtl/mcr_replicator.v
grade/rtl/mcr_reclaimer.v
grade/rtl/mcr_bank_arbiter.v
grade/rtl/mcr_read_crossbar.v
grade/rtl/mcr_front_next.v
grade/rtl/mcr_branch.v
grade/rtl/mcr.v
