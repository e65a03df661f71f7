# Release 1.1 benches: the patched bench on the patched RTL, the directed case of three readers on one
# bank against both releases, and mutants of the changed bank arbiter

ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_TB_FILES = $(addprefix $(ECO_SRC)/tb/,mcr_tb_pkg.sv mcr_upstream.sv mcr_downstream.sv mcr_ahb_master.sv mcr_reference.sv tb_mcr.sv)

.PHONY: bench-eco bench-case bench-case-fails bench-eco-mutant bench-eco-mutants

# Every run of the patched bench, as make bench runs them
bench-eco: $(ECO_SOURCES)
	@$(MAKE) --no-print-directory bench TB_DIR=$(ECO_BENCH_DIR) TB_RTL_LIST=$(ECO_RTL_LIST) TB_FILES="$(ECO_TB_FILES)"

# Directed case: its own top with the patched bench's models, built once on each release's RTL
CASE_DIR = $(ECO_DIR)/case
CASE_TOP = tb_three_readers
CASE_TB = $(filter-out %/tb_mcr.sv,$(ECO_TB_FILES)) tests/cases/$(CASE_TOP).sv
CASE_DATA = tests/cases/three_readers.txt
CASE_PLUSARGS = +case=$(CASE_DATA) +period_ns=$(TB_PERIOD_NS)

# $(call case_build,RTL_LIST) builds $(@D)/$(CASE_TOP); the list is read when the recipe runs, after make eco-src
define case_build
@mkdir -p $(@D)
$(VERILATOR) $(TB_VERILATOR_FLAGS) --top-module $(CASE_TOP) --Mdir $(@D) -o $(CASE_TOP) \
  $(TB_MODELS) $$(sed -e 's@//.*@@' -e 's@#.*@@' $(1)) $(CASE_TB) > $(@D).build.log 2>&1 || { tail -30 $(@D).build.log; exit 1; }
endef

$(CASE_DIR)/eco/$(CASE_TOP): $(ECO_SOURCES) tests/cases/$(CASE_TOP).sv
	$(call case_build,$(ECO_RTL_LIST))

$(CASE_DIR)/release/$(CASE_TOP): $(ECO_SOURCES) $(RTL_LIST) $(RTL_FILES) tests/cases/$(CASE_TOP).sv
	$(call case_build,$(RTL_LIST))

bench-case: $(CASE_DIR)/eco/$(CASE_TOP) $(CASE_DATA)
	@$< $(CASE_PLUSARGS) > $(CASE_DIR)/eco.log 2>&1; true
	@grep -v '^- ' $(CASE_DIR)/eco.log
	@[ "$$(grep -v '^- ' $(CASE_DIR)/eco.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(CASE_DIR)/eco.log

# Passes when release 1.0 breaks the bound of 28 idle cycles in the case, and only then
bench-case-fails: $(CASE_DIR)/release/$(CASE_TOP) $(CASE_DATA)
	@$< $(CASE_PLUSARGS) > $(CASE_DIR)/release.log 2>&1; true
	@if grep -m 1 'BENCH FAIL at .* with nothing written, above 28' $(CASE_DIR)/release.log \
	    && [ "$$(grep -v '^- ' $(CASE_DIR)/release.log | tail -n 1 | cut -c 1-10)" = "BENCH FAIL" ]; then \
	  grep '^Contention: .* any readers' $(CASE_DIR)/release.log; echo "release 1.0 fails the case, as it must"; \
	else \
	  grep -v '^- ' $(CASE_DIR)/release.log | tail -n 5; echo "release 1.0 does not fail the case on the bound"; exit 1; \
	fi

# Mutants of the changed arbiter lines on a copy of the patched RTL (tests/mutant_copy.py --rtl). A mutant
# passes when some run of the patched bench fails on it.
ECO_MUTANTS = group-priority rejoin never-shrink due-stuck due-five due-flip refused-granted
ECO_MUTANT ?= group-priority

# $(call eco_mutant_bench,NAME) is a shell command that succeeds only when the mutated copy builds and some run
# of the bench fails on it
eco_mutant_make = $(MAKE) --no-print-directory TB_DIR=$(ECO_DIR)/mutants/$(1)/bench TB_RTL_LIST=$(ECO_DIR)/mutants/$(1)/mcr.f \
  TB_FILES="$(ECO_TB_FILES)"

define eco_mutant_bench
{ rm -rf $(ECO_DIR)/mutants/$(1) && python3 -B tests/mutant_copy.py $(1) $(ECO_DIR)/mutants/$(1) --rtl $(ECO_SRC)/rtl \
  && $(call eco_mutant_make,$(1)) bench-build && ! $(call eco_mutant_make,$(1)) bench; }
endef

bench-eco-mutant: $(ECO_SOURCES)
	@if $(call eco_mutant_bench,$(ECO_MUTANT)); then \
	  echo "mutant $(ECO_MUTANT) caught"; \
	else \
	  echo "mutant $(ECO_MUTANT) survives every run"; exit 1; \
	fi

bench-eco-mutants: $(ECO_SOURCES)
	@mkdir -p $(ECO_DIR)/mutants; caught=0; missed=0; \
	for mutant in $(ECO_MUTANTS); do \
	  if $(call eco_mutant_bench,$$mutant) > $(ECO_DIR)/mutants/$$mutant.log 2>&1; then \
	    caught=$$((caught + 1)); echo "CAUGHT $$mutant"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED $$mutant"; \
	  fi; \
	  grep '^FAIL ' $(ECO_DIR)/mutants/$$mutant.log | sed 's/^/  /'; \
	done; \
	echo "$$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]
