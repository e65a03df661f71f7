rtl/mcr_sync.v
rtl/mcr_reset_sync.v
rtl/mcr_clock_gate.v
rtl/mcr_cdc.v
rtl/mcr_core_registers.v
rtl/mcr_config.v
rtl/mcr_bank_ram.v
rtl/mcr_desc_ram.v
rtl/mcr_round_robin.v
rtl/mcr_flit_address.v
rtl/mcr_count_nine.v
rtl/mcr_ingress.v
rtl/mcr_admission.v
rtl/mcr_free_map.v
rtl/mcr_replicator.v
rtl/mcr_reclaimer.v
rtl/mcr_bank_arbiter.v
rtl/mcr_read_crossbar.v
rtl/mcr_branch.v
rtl/mcr.v
