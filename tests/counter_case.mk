# Directed case of the egress flit counter past bit 21, on release 1.3, the 1.2 GHz grade and the 48 KB
# derivative, and on mutant 100 of the draws of release 1.2 and of the derivative

COUNTER_CASE_DIR = build/counter_case
COUNTER_CASE_BENCH = $(filter-out %/tb_mcr.sv,$(ECO_TB_FILES)) tests/cases/tb_counter_wrap.sv
COUNTER_CASE_MUTANT ?= 100

# One entry a run, NAME:RTL_LIST:PERIOD_NS
COUNTER_CASE_RUNS = release:$(ECO_RTL_LIST):$(TB_PERIOD_NS) grade:$(GRADE_RTL_LIST):$(GRADE_PERIOD_NS) \
  d48k:$(D48K_RTL_LIST):$(TB_PERIOD_NS)

.PHONY: counter-case counter-case-mutant

# $(call counter_case_run,RTL_LIST,PERIOD_NS,LOG) is a shell command that runs the case on the listed RTL.
# The list is read when the command runs, after make eco-src, make d48k-src or tests/mutant_copy.py wrote it.
counter_case_run = mkdir -p $$(dirname $(3)) && $(SIMULATE) $(TB_MODELS) $$(sed -e 's@//.*@@' -e 's@\#.*@@' $(1)) \
  $(COUNTER_CASE_BENCH) --top tb_counter_wrap +period_ns=$(2) > $(3) 2>&1

# $(call counter_case_last,LOG) is the last line of the log apart from the simulator's own
counter_case_last = $$(grep -v '^- ' $(1) | tail -n 1)

counter-case: $(ECO_SOURCES) $(D48K_SOURCES)
	@passed=0; failed=0; \
	for run in $(COUNTER_CASE_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; list=$${rest%:*}; period=$${rest##*:}; \
	  log=$(COUNTER_CASE_DIR)/$$name.log; start=$$(date +%s); \
	  $(call counter_case_run,$$list,$$period,$$log); \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  grep -e '^CASE ' -e '^BENCH ' $$log | head -8 | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] && [ "$(call counter_case_last,$$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name at $$period ns in $$seconds s"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name at $$period ns (simulator exit $$status, log $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The mutant counts as caught only when its copy was written, the simulator ran and the case reached its own
# verdict of BENCH FAIL. A copy that is not written or a run that stops short counts as missed. It is made on release
# 1.3's RTL and on the derivative's, whose draw left it too. One entry a copy, NAME:RTL_FOLDER.
COUNTER_CASE_MUTANT_RUNS = release:$(ECO_SRC)/rtl d48k:$(D48K_SRC)/rtl
counter-case-mutant: $(ECO_SOURCES) $(D48K_SOURCES)
	@caught=0; missed=0; \
	for run in $(COUNTER_CASE_MUTANT_RUNS); do \
	  name=$${run%%:*}; rtl=$${run#*:}; \
	  folder=$(COUNTER_CASE_DIR)/mutant_$(COUNTER_CASE_MUTANT)/$$name; log=$$folder/case.log; start=$$(date +%s); \
	  rm -rf $$folder; \
	  if python3 -B tests/mutant_copy.py $(COUNTER_CASE_MUTANT) $$folder --rtl $$rtl; then \
	    $(call counter_case_run,$$folder/mcr.f,$(TB_PERIOD_NS),$$log); status=$$?; \
	  else \
	    mkdir -p $$folder; echo "no copy of mutant $(COUNTER_CASE_MUTANT)" > $$log; status=1; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); last="$(call counter_case_last,$$log)"; \
	  grep -e '^CASE ' -e '^BENCH FAIL at' $$log | head -5 | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] && [ "$${last:0:10}" = "BENCH FAIL" ]; then \
	    caught=$$((caught + 1)); echo "CAUGHT $(COUNTER_CASE_MUTANT) on $$name in $$seconds s"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED $(COUNTER_CASE_MUTANT) on $$name: $$last"; \
	  fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ]
