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

# Survivors that no case can reach: each copy runs beside its product's RTL under every run of the locked bench in the
# simulator (tests/mutant_copy.py --lockstep), and the target passes when no output of the two ever differs
CASES_1200_UNREACHED = 1200-20 1200-28 1200-30 1200-94 1200-97
CASES_48K_UNREACHED = 48k-19 48k-29 93 93-one 94
CASES_48K_DIR = $(D48K_DIR)/cases

# $(call lockstep_survivors,MUTANTS,RTL_FOLDER,DIR,PERIOD_NS) runs each of MUTANTS in lockstep with the RTL in
# RTL_FOLDER, with the logs in DIR/lockstep
define lockstep_survivors
@same=0; differ=0; \
for mutant in $(1); do \
  folder=$(3)/lockstep/$$mutant; \
  rm -rf $$folder; \
  if python3 -B tests/mutant_copy.py $$mutant $$folder --lockstep --rtl $(2) \
     && $(MAKE) --no-print-directory bench-poppy TB_RTL_LIST=$$folder/mcr.f TB_FILES="$(ECO_TB_FILES)" \
          POPPY_BENCH_DIR=$$folder/poppy TB_PERIOD_NS=$(4) > $$folder.log 2>&1; then \
    same=$$((same + 1)); echo "SAME $$mutant: $$(grep '^[0-9]* passed' $$folder.log)"; \
  else \
    differ=$$((differ + 1)); echo "DIFFERS $$mutant: $$(grep '^[0-9]* passed' $$folder.log || tail -n 1 $$folder.log)"; \
    grep '^FAIL ' $$folder.log | cut -c 1-150 | sed 's/^/  /'; \
  fi; \
done; \
echo "$$same without a difference, $$differ with one"; \
[ $$differ -eq 0 ]
endef

.PHONY: cases-1200-lockstep cases-48k-lockstep

cases-1200-lockstep: $(ECO_SOURCES)
	$(call lockstep_survivors,$(CASES_1200_UNREACHED),grade/rtl,$(CASES_1200_DIR),$(GRADE_PERIOD_NS))

cases-48k-lockstep: $(ECO_SOURCES) $(D48K_SOURCES)
	$(call lockstep_survivors,$(CASES_48K_UNREACHED),$(D48K_SRC)/rtl,$(CASES_48K_DIR),$(TB_PERIOD_NS))
