# Readers of one flit bank at any bank count, on the four products, and the runs on which the case must fail

ONE_BANK_DIR = build/one_bank
ONE_BANK_MUTANT = group-priority

.PHONY: one-bank one-bank-fails

one-bank one-bank-fails: private THREADS = $(PORT_CASES_THREADS)

# A product passes with a clean exit, BENCH PASS last, no BENCH FAIL anywhere and, on mcr-lp, no miss of the gating
# assertion. Each line gives the longest gap of the five rounds.
one-bank: $(PORT_CASES_SOURCES)
	@passed=0; failed=0; \
	for entry in $(PORT_CASES_PRODUCTS); do \
	  $(call port_case_split,entry); \
	  log=$(ONE_BANK_DIR)/$$name/one_bank.log; \
	  $(call port_case_run,one_bank,$$list,$$period,$$bound,$$log,); status=$$?; \
	  gaps=$$(grep -m 1 '^CASE longest gaps per round' $$log | cut -c 6-); \
	  if [ $$status -eq 0 ] && [ "$(call port_case_last,$$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log \
	      && ! grep -q 'GATE BOUND FAIL' $$log && $(call port_case_clean,$$log,$$bound); then \
	    passed=$$((passed + 1)); echo "PASS one_bank on $$name at $$period ns, $$gaps"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL one_bank on $$name at $$period ns (simulator exit $$status, log $$log)"; \
	    grep -m 3 'BENCH FAIL at' $$log | cut -c 1-160 | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# $(call one_bank_caught,LABEL,LOG,STATUS,REASON) is a shell command that counts a run as caught when the simulator
# exited cleanly, the case reached its own BENCH FAIL and some failure gives the expected reason
one_bank_caught = last="$(call port_case_last,$(2))"; \
  if [ $(3) -eq 0 ] && [ "$${last:0:10}" = "BENCH FAIL" ] && grep 'BENCH FAIL at' $(2) | grep -q -E '$(4)'; then \
    caught=$$((caught + 1)); echo "CAUGHT $(1)"; \
  else \
    missed=$$((missed + 1)); echo "MISSED $(1) (simulator exit $(3)): $$last"; \
  fi; \
  grep 'BENCH FAIL at' $(2) | head -3 | cut -c 1-160 | sed 's/^/  /'

# On mcr-48k the heads every 10 cells spread over the banks, and the mutant's reads in one bank wait past the bound
one-bank-fails: $(ECO_SOURCES) $(D48K_SOURCES)
	@caught=0; missed=0; \
	log=$(ONE_BANK_DIR)/spread/mcr-48k/one_bank.log; \
	$(call port_case_run,one_bank,$(D48K_RTL_LIST),$(TB_PERIOD_NS),,$$log,+spread=1); status=$$?; \
	$(call one_bank_caught,heads every 10 cells on mcr-48k,$$log,$$status,not in one bank|never met); \
	folder=$(ONE_BANK_DIR)/mutant/mcr-48k/$(ONE_BANK_MUTANT); log=$$folder/one_bank.log; \
	rm -rf $$folder; \
	if python3 -B tests/mutant_copy.py $(ONE_BANK_MUTANT) $$folder --rtl $(dir $(D48K_RTL_LIST)); then \
	  $(call port_case_run,one_bank,$$folder/mcr.f,$(TB_PERIOD_NS),,$$log,); status=$$?; \
	else \
	  mkdir -p $$folder; echo "no copy of $(ONE_BANK_MUTANT)" > $$log; status=1; \
	fi; \
	$(call one_bank_caught,$(ONE_BANK_MUTANT) on mcr-48k,$$log,$$status,idle cycles.* ingress flits meanwhile. above); \
	echo "$$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ]
