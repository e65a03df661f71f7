# The admission's reserve rule at 384 cells. The locked bench of release 1.2 runs on the 48 KB derivative with a
# monitor bound into mcr_admission (tests/reserve_bound.sv), which reports every credit that the reserve alone refuses.
# RESERVE_BOUND_RTL_LIST can name another copy of the RTL.

RESERVE_BOUND_FILE = tests/reserve_bound.sv
RESERVE_BOUND_RTL_LIST ?= $(D48K_RTL_LIST)
RESERVE_BOUND_DIR ?= $(D48K_DIR)/reserve_bound
RESERVE_BOUND_FAILS_DIR = $(ECO_DIR)/reserve_bound
RESERVE_BOUND_FAILS_RUNS ?= pool_reserve

# $(call reserve_bound_runs,DIR,RTL_LIST,RUNS) are the settings and logs of a make call that builds the bench with the
# monitor in DIR and runs each of RUNS there
reserve_bound_runs = --no-print-directory TB_DIR=$(1) TB_RTL_LIST=$(2) TB_FILES="$(ECO_TB_FILES) $(RESERVE_BOUND_FILE)" \
  $(addprefix $(1)/runs/,$(addsuffix .log,$(3)))

# $(call reserve_bound_last,LOG) is the bench's own last line, without the simulator's and the monitor's lines
reserve_bound_last = $$(grep -v -e '^- ' -e '^RESERVE BOUND' $(1) | tail -n 1)

.PHONY: reserve-bound-48k reserve-bound-fails

# A run passes with the bench's own pass, the monitor's closing count, and no line from the monitor that fails.
reserve-bound-48k: $(D48K_SOURCES) $(ECO_SOURCES)
	@$(MAKE) $(call reserve_bound_runs,$(RESERVE_BOUND_DIR),$(RESERVE_BOUND_RTL_LIST),$(TB_RUNS))
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(RESERVE_BOUND_DIR)/runs/$$run.log; last="$(call reserve_bound_last,$$log)"; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && ! grep -q '^RESERVE BOUND FAIL' $$log \
	      && grep -q '^RESERVE BOUND checked [1-9][0-9]* edges, .* 0 refusals by the reserve, 0 eligibility mismatches$$' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$run: $$(grep -m 1 -e 'BENCH FAIL' -e '^RESERVE BOUND FAIL' $$log || echo "$${last:-no bench verdict}")"; \
	  fi; \
	  grep -e '^FIGURE' -e '^RESERVE BOUND [a-z]' $$log | sed 's/^/  /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Release 1.2 at 10 banks, where pool_reserve takes the pool down to the cell kept for VC 0. The monitor must report
# the refusal there, while the bench, for which that refusal is the rule, still passes.
reserve-bound-fails: $(ECO_SOURCES)
	@$(MAKE) $(call reserve_bound_runs,$(RESERVE_BOUND_FAILS_DIR),$(ECO_RTL_LIST),$(RESERVE_BOUND_FAILS_RUNS))
	@passed=0; failed=0; \
	for run in $(RESERVE_BOUND_FAILS_RUNS); do \
	  log=$(RESERVE_BOUND_FAILS_DIR)/runs/$$run.log; last="$(call reserve_bound_last,$$log)"; \
	  grep -m 3 '^RESERVE BOUND FAIL' $$log | sed 's/^/  /'; \
	  grep '^RESERVE BOUND [a-z]' $$log | sed 's/^/  /'; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log \
	      && grep -q '^RESERVE BOUND FAIL at .* refused a credit by the reserve alone' $$log \
	      && grep -q '^RESERVE BOUND checked [1-9][0-9]* edges, .* [1-9][0-9]* refusals by the reserve, 0 eligibility mismatches$$' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$run: the monitor reports the reserve refusing a credit at 10 banks"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run: no refusal reported, or the bench did not pass ($${last:-no bench verdict})"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
