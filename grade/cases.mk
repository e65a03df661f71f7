# Directed cases of the 1.2 GHz grade on its RTL, on release 1.2's, and on the mutants they answer

CASES_1200_DIR = $(GRADE_DIR)/cases
CASES_1200 = store_refill
CASES_1200_BENCH = $(filter-out %/tb_mcr.sv,$(ECO_TB_FILES))

# Pairs of case and mutant, CASE:MUTANT
CASES_1200_MUTANTS = store_refill:1200-3

.PHONY: cases-1200 cases-1200-release cases-1200-mutants

# $(call case_1200_run,CASE,RTL_LIST,LOG) is a shell command that runs tests/cases/tb_CASE.sv on the listed RTL.
# The list is read when the command runs, after make eco-src or tests/mutant_copy.py wrote it.
case_1200_run = mkdir -p $$(dirname $(3)) && $(SIMULATE) $(TB_MODELS) $$(sed -e 's@//.*@@' -e 's@\#.*@@' $(2)) \
  $(CASES_1200_BENCH) tests/cases/tb_$(1).sv --top tb_$(1) +period_ns=$(GRADE_PERIOD_NS) > $(3) 2>&1

# $(call case_1200_last,LOG) is the last line of the log apart from the simulator's own
case_1200_last = $$(grep -v '^- ' $(1) | tail -n 1)

# $(call case_1200_all,RTL_LIST,LOG_NAME) runs every case and passes when each ends with BENCH PASS alone
define case_1200_all
@passed=0; failed=0; \
for name in $(CASES_1200); do \
  log=$(CASES_1200_DIR)/$$name/$(2).log; \
  $(call case_1200_run,$$name,$(1),$$log); \
  status=$$?; \
  grep -e '^CASE ' -e '^BENCH ' $$log | sed 's/^/  /'; \
  if [ $$status -eq 0 ] && [ "$(call case_1200_last,$$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
    passed=$$((passed + 1)); echo "PASS $$name"; \
  else \
    failed=$$((failed + 1)); echo "FAIL $$name (simulator exit $$status, log $$log)"; \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

cases-1200: $(ECO_SOURCES)
	$(call case_1200_all,$(GRADE_RTL_LIST),grade)

cases-1200-release: $(ECO_SOURCES)
	$(call case_1200_all,$(ECO_RTL_LIST),release)

# A mutant counts as caught only when its copy was written, the simulator ran and the case reached its own verdict
# of BENCH FAIL. A copy that is not written or a run that stops short counts as missed.
cases-1200-mutants: $(ECO_SOURCES)
	@caught=0; missed=0; \
	for pair in $(CASES_1200_MUTANTS); do \
	  name=$${pair%%:*}; mutant=$${pair##*:}; \
	  folder=$(CASES_1200_DIR)/mutants/$$mutant; log=$$folder/$$name.log; \
	  rm -rf $$folder; \
	  if python3 -B tests/mutant_copy.py $$mutant $$folder --rtl grade/rtl; then \
	    $(call case_1200_run,$$name,$$folder/mcr.f,$$log); status=$$?; \
	  else \
	    mkdir -p $$folder; echo "no copy of mutant $$mutant" > $$log; status=1; \
	  fi; \
	  last="$(call case_1200_last,$$log)"; \
	  if [ $$status -eq 0 ] && [ "$${last:0:10}" = "BENCH FAIL" ]; then \
	    caught=$$((caught + 1)); echo "CAUGHT $$mutant by $$name"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED $$mutant by $$name: $$last"; \
	  fi; \
	  grep '^BENCH FAIL at' $$log | head -3 | sed 's/^/  /'; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ]
