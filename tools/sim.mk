# Testbench runs in Poppy: the runs of tb/tb.mk, with the compile kept in a cache.
# Recipes expand late, so this file may come before or after tb/tb.mk.

POPPY ?= poppy
POPPY_BENCH_DIR = build/tb/poppy
POPPY_BENCH = $(POPPY) sim $(TB_MODELS) $(TB_RTL) $(TB_FILES) --top tb_mcr --cache $(POPPY_BENCH_DIR)/cache

.PHONY: bench-poppy

bench-poppy:
	@mkdir -p $(POPPY_BENCH_DIR)/runs
	@$(foreach run,$(TB_RUNS),$(POPPY_BENCH) $(call tb_plusargs,$(run)) +period_ns=$(TB_PERIOD_NS) > $(POPPY_BENCH_DIR)/runs/$(run).log 2>&1;) true
	$(call tb_summary,$(POPPY_BENCH_DIR)/runs)
