# Testbench: the top-level bench with its runs, and the bank-map unit bench

TB_DIR := build/tb
TB_RTL_LIST ?= rtl/mcr.f
TB_RTL = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(TB_RTL_LIST))
TB_MODELS = $(filter-out $(TB_RTL),$(wildcard models/*.v))
TB_SOURCE_DIR ?= tb
TB_FILES = $(addprefix $(TB_SOURCE_DIR)/,mcr_tb_pkg.sv mcr_upstream.sv mcr_downstream.sv mcr_ahb_master.sv mcr_reference.sv tb_mcr.sv)
TB_UNIT_FILES = rtl/mcr_flit_address.v tb/tb_flit_address.sv

# One entry per run; the plusargs of each are +test=NAME unless given below
TB_RUNS = workload fanout4_single latency pool_reserve stall write_vs_read errors core_reset fabric_reset both_resets registers random
TB_PLUSARGS_random = +test=random +seed=1
tb_plusargs = $(or $(TB_PLUSARGS_$(1)),+test=$(1))
TB_PERIOD_NS = 0.941

VERILATOR ?= verilator
TB_JOBS ?= 4
# The bench runs for seconds, so the build is split and lightly optimised to compile in parallel
TB_VERILATOR_FLAGS = --binary --timing -Wno-fatal --build-jobs $(TB_JOBS) --output-split 20000 -MAKEFLAGS OPT_FAST=-O1

# $(call tb_summary,DIR) judges the logs DIR/RUN.log: a run passes when its last line, apart from
# the simulator's own closing lines and the gating assertion's summary, is BENCH PASS and no line says BENCH FAIL
define tb_summary
@passed=0; failed=0; \
for run in $(TB_RUNS); do \
  log=$(1)/$$run.log; \
  last=$$(grep -v -e '^- ' -e '^GATE BOUND [a-z ]* checked ' $$log | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
    passed=$$((passed + 1)); echo "PASS $$run"; \
  else \
    failed=$$((failed + 1)); echo "FAIL $$run: $$(grep -m 1 'BENCH FAIL' $$log || echo "$$last")"; \
  fi; \
  grep '^FIGURE' $$log | sed 's/^/  /'; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

TB_BINARY = $(TB_DIR)/tb_mcr/Vtb_mcr
TB_UNIT_BINARY = $(TB_DIR)/tb_flit_address/Vtb_flit_address

.PHONY: bench bench-build bench-units bench-files tb-force

bench-files:
	@echo $(TB_MODELS) $(TB_RTL) $(TB_FILES)

bench-build: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL_LIST) $(TB_RTL) $(TB_MODELS) $(TB_FILES)
	@mkdir -p $(TB_DIR)
	$(VERILATOR) $(TB_VERILATOR_FLAGS) --top-module tb_mcr --Mdir $(TB_DIR)/tb_mcr -o Vtb_mcr \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_DIR)/tb_mcr.build.log 2>&1 || { tail -30 $(TB_DIR)/tb_mcr.build.log; exit 1; }

# Every run, from the project root, with the core period appended last
$(TB_DIR)/runs/%.log: $(TB_BINARY) tb-force
	@mkdir -p $(@D)
	@$(TB_BINARY) $(call tb_plusargs,$*) +period_ns=$(TB_PERIOD_NS) > $@ 2>&1; true

bench: $(addprefix $(TB_DIR)/runs/,$(addsuffix .log,$(TB_RUNS)))
	$(call tb_summary,$(TB_DIR)/runs)

tb-force:

# Bank map over every bank count from 10 to 16
bench-units: $(TB_UNIT_BINARY)
	@$(TB_UNIT_BINARY) | tee $(TB_DIR)/tb_flit_address.log | grep -v '^- '
	@[ "$$(grep -v '^- ' $(TB_DIR)/tb_flit_address.log | tail -n 1)" = "BENCH PASS" ]

$(TB_UNIT_BINARY): $(TB_UNIT_FILES)
	@mkdir -p $(TB_DIR)
	$(VERILATOR) $(TB_VERILATOR_FLAGS) --top-module tb_flit_address --Mdir $(TB_DIR)/tb_flit_address -o Vtb_flit_address \
	  $(TB_UNIT_FILES) > $(TB_DIR)/tb_flit_address.build.log 2>&1 || { tail -30 $(TB_DIR)/tb_flit_address.build.log; exit 1; }

# Survivors of the mutant draw, each on a copy of rtl/ made by tests/mutant_copy.py (MUTANT = 4, 25, 93,
# 93-one, 94 or none). bench-mutant runs the bench on the mutated copy and passes when some run fails.
# bench-lockstep runs the unchanged and the mutated copy side by side under every run and passes when
# no output of the two ever differs.
MUTANT ?= none
MUTANT_DIR ?= build/mutants/$(MUTANT)

.PHONY: bench-mutant bench-lockstep

bench-mutant:
	rm -rf $(MUTANT_DIR) && python3 -B tests/mutant_copy.py $(MUTANT) $(MUTANT_DIR)
	@$(MAKE) --no-print-directory bench-build TB_DIR=$(MUTANT_DIR)/bench TB_RTL_LIST=$(MUTANT_DIR)/mcr.f
	@if $(MAKE) --no-print-directory bench TB_DIR=$(MUTANT_DIR)/bench TB_RTL_LIST=$(MUTANT_DIR)/mcr.f; then \
	  echo "mutant $(MUTANT) survives every run"; exit 1; \
	else \
	  echo "mutant $(MUTANT) caught"; \
	fi

bench-lockstep:
	rm -rf $(MUTANT_DIR) && python3 -B tests/mutant_copy.py $(MUTANT) $(MUTANT_DIR) --lockstep
	@$(MAKE) --no-print-directory bench TB_DIR=$(MUTANT_DIR)/bench TB_RTL_LIST=$(MUTANT_DIR)/mcr.f

# The bank arbiter's service bound (interface specification, Service under contention), proved on
# the release 1.1 arbiter of make eco-src. arbiter-bound-fails passes when the checks fail on the
# release 1.0 arbiter and on mutated copies of the new arbiter and the branch. ARBITER_RTL can name
# another copy, with ARBITER_MUTANT set in that copy's arbiter.
ARBITER_RTL ?= build/eco/src/rtl
ARBITER_MUTANT ?= 0
ARBITER_DIR ?= build/arbiter_bound
ARBITER_JOBS ?= 2

.PHONY: arbiter-bound arbiter-bound-fails

arbiter-bound: eco-src
	rm -rf $(ARBITER_DIR)
	python3 -B tests/arbiter_bound.py $(ARBITER_DIR) --rtl $(ARBITER_RTL) --mutant $(ARBITER_MUTANT) --jobs $(ARBITER_JOBS)

arbiter-bound-fails: eco-src
	rm -rf $(ARBITER_DIR)-fails
	python3 -B tests/arbiter_bound.py $(ARBITER_DIR)-fails --group fails --rtl $(ARBITER_RTL) --release-rtl rtl --jobs $(ARBITER_JOBS)
