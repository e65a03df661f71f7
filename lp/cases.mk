# Directed cases on mcr-lp's RTL with the gating assertion bound in, and on the mutants of its draw that they answer

LP_CASES_DIR = $(LP_DIR)/cases
LP_CASES_BENCH = $(filter-out %/tb_mcr.sv,$(ECO_TB_FILES)) $(LP_GATE_BOUND)

# One entry a case, NAME or NAME:PLUSARG, for the top tb_NAME in tests/cases/tb_NAME.sv
LP_CASES = three_readers:+case=$(CASE_DATA) counter_wrap store_refill quiet_gates

# Pairs of case and mutant, CASE:MUTANT, the mutant applied to a copy of the version's RTL by tests/mutant_copy.py
LP_CASES_MUTANTS = counter_wrap:100 quiet_gates:lp-11 quiet_gates:lp-19 quiet_gates:lp-29 quiet_gates:lp-102

.PHONY: cases-lp cases-lp-mutants

# $(call lp_case_run,ENTRY,RTL_LIST,LOG) is a shell command that runs one case on the listed RTL. The list is read
# when the command runs, after make lp-src or tests/mutant_copy.py wrote it.
lp_case_run = name=$${$(1)%%:*}; plusarg=$$(echo "$${$(1)}" | sed -n 's/^[^:]*://p'); \
  mkdir -p $$(dirname $(3)) && $(SIMULATE) $(TB_MODELS) $$(sed -e 's@//.*@@' -e 's@\#.*@@' $(2)) $(LP_CASES_BENCH) \
  tests/cases/tb_$$name.sv --top tb_$$name $$plusarg +period_ns=$(TB_PERIOD_NS) > $(3) 2>&1

# $(call lp_case_last,LOG) is the case's own last line, without the simulator's and the assertion's lines
lp_case_last = $$(grep -v -e '^- ' -e '^GATE BOUND' $(1) | tail -n 1)

# A case passes with its own BENCH PASS, a clean exit and the assertion's three summary lines with no miss
cases-lp: lp-src eco-src
	@passed=0; failed=0; \
	for entry in $(LP_CASES); do \
	  name=$${entry%%:*}; log=$(LP_CASES_DIR)/$$name.log; start=$$(date +%s); \
	  $(call lp_case_run,entry,$(LP_RTL_LIST),$$log); \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  clean=$$(grep -c '^GATE BOUND [a-z ]* checked [1-9][0-9]* edges, [0-9]* openings, [0-9]* accesses, 0 misses$$' $$log); \
	  grep -e '^CASE ' -e '^BENCH ' -e '^GATE BOUND' $$log | head -12 | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] && [ "$(call lp_case_last,$$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log \
	      && [ $$clean -eq 3 ]; then \
	    passed=$$((passed + 1)); echo "PASS $$name in $$seconds s"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name (simulator exit $$status, log $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# A mutant counts as caught only when its copy was written and the case reached its own verdict of BENCH FAIL, or the
# assertion reported a miss. A copy that is not written, or a run that stops short with neither, counts as missed.
cases-lp-mutants: lp-src eco-src
	@caught=0; missed=0; \
	for pair in $(LP_CASES_MUTANTS); do \
	  entry=$${pair%:*}; mutant=$${pair##*:}; name=$${entry%%:*}; \
	  folder=$(LP_CASES_DIR)/mutants/$$mutant; log=$$folder/$$name.log; \
	  rm -rf $$folder; \
	  if python3 -B tests/mutant_copy.py $$mutant $$folder --rtl $(LP_SRC)/rtl; then \
	    $(call lp_case_run,entry,$$folder/mcr.f,$$log); \
	  else \
	    mkdir -p $$folder; echo "no copy of mutant $$mutant" > $$log; \
	  fi; \
	  last="$(call lp_case_last,$$log)"; \
	  if [ "$${last:0:10}" = "BENCH FAIL" ] || grep -q 'GATE BOUND FAIL at' $$log; then \
	    caught=$$((caught + 1)); echo "CAUGHT $$mutant by $$name"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED $$mutant by $$name: $$last"; \
	  fi; \
	  { grep 'BENCH FAIL at' $$log | head -2; grep -m 1 'GATE BOUND FAIL at' $$log; } | sed 's/^/  /'; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ]
