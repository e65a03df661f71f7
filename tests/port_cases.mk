# Directed cases of the two port mends and the egress rate measurement, on release 1.3, the 1.2 GHz grade, the 48 KB
# derivative and the low-power version

PORT_CASES_DIR = build/port_cases
PORT_CASES = credit_edge lone_drain
PORT_CASES_BENCH = $(filter-out %/tb_mcr.sv,$(ECO_TB_FILES))
PORT_CASES_THREADS ?= 4

# The simulator stays on cores 0 to 5, clear of the layout runs on cores 7 to 14
PORT_CASES_CPUS ?= 0-5

# One entry a product, NAME:RTL_LIST:PERIOD_NS:BOUND, where BOUND is an assertion file bound in, or nothing
PORT_CASES_PRODUCTS = mcr:$(ECO_RTL_LIST):$(TB_PERIOD_NS): mcr-1200:$(GRADE_RTL_LIST):$(GRADE_PERIOD_NS): \
  mcr-48k:$(D48K_RTL_LIST):$(TB_PERIOD_NS): mcr-lp:$(LP_RTL_LIST):$(TB_PERIOD_NS):$(LP_GATE_BOUND)

# Each case with the entry of tests/mutant_copy.py that puts its mend back out, CASE:MUTANT
PORT_CASES_BEFORE = credit_edge:before-credit-edge lone_drain:before-store-halves

PORT_CASES_SEEDS = $(shell seq 1 40)

# The interface specification (Egress links) promises 0.95 flits a cycle over every drain of 384 flits or more
EGRESS_RATE_BAR = 950
EGRESS_RATE_SPAN = 384

PORT_CASES_SOURCES = $(ECO_SOURCES) $(D48K_SOURCES) $(LP_SOURCES)

.PHONY: port-cases port-cases-before egress-rate egress-rate-full

port-cases port-cases-before egress-rate egress-rate-full: private THREADS = $(PORT_CASES_THREADS)

# $(call port_case_run,CASE,RTL_LIST,PERIOD_NS,BOUND,LOG,PLUSARGS) is a shell command that runs tests/cases/tb_CASE.sv on
# the listed RTL. The list is read when the command runs, after make eco-src or tests/mutant_copy.py wrote it.
port_case_run = mkdir -p $$(dirname $(5)) && taskset -c $(PORT_CASES_CPUS) $(SIMULATE) $(TB_MODELS) \
  $$(sed -e 's@//.*@@' -e 's@\#.*@@' $(2)) $(PORT_CASES_BENCH) $(4) tests/cases/tb_$(1).sv --top tb_$(1) $(6) \
  +period_ns=$(3) > $(5) 2>&1

# $(call port_case_last,LOG) is the case's own last line, without the simulator's and the gating assertion's lines
port_case_last = $$(grep -v -e '^- ' -e '^GATE BOUND' $(1) | tail -n 1)

# $(call port_case_clean,LOG,BOUND) is a shell test that the gating assertion, where it is bound in, reports its three
# summaries with no miss
port_case_clean = { [ -z "$(2)" ] || [ $$(grep -c '^GATE BOUND [a-z ]* checked [1-9][0-9]* edges, [0-9]* openings, [0-9]* accesses, 0 misses$$' $(1)) -eq 3 ]; }

# $(call port_case_split,ENTRY) sets name, list, period and bound from a product entry
port_case_split = name=$${$(1)%%:*}; rest=$${$(1)\#*:}; list=$${rest%%:*}; rest=$${rest\#*:}; period=$${rest%%:*}; \
  bound=$${rest\#*:}

# A case passes with a clean exit, its own last line BENCH PASS, no BENCH FAIL anywhere and, on mcr-lp, no miss of the
# gating assertion
port-cases: $(PORT_CASES_SOURCES)
	@passed=0; failed=0; \
	for entry in $(PORT_CASES_PRODUCTS); do \
	  $(call port_case_split,entry); \
	  for case_name in $(PORT_CASES); do \
	    log=$(PORT_CASES_DIR)/$$name/$$case_name.log; \
	    $(call port_case_run,$$case_name,$$list,$$period,$$bound,$$log,); status=$$?; \
	    if [ $$status -eq 0 ] && [ "$(call port_case_last,$$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log \
	        && ! grep -q 'GATE BOUND FAIL' $$log && $(call port_case_clean,$$log,$$bound); then \
	      passed=$$((passed + 1)); echo "PASS $$case_name on $$name at $$period ns"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$case_name on $$name at $$period ns (simulator exit $$status, log $$log)"; \
	      grep -m 2 'BENCH FAIL at' $$log | sed 's/^/  /'; \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each case on a copy of each product's RTL with its mend taken back out. It counts only when the copy was written,
# the simulator exited cleanly and the case reached its own verdict of BENCH FAIL.
port-cases-before: $(PORT_CASES_SOURCES)
	@caught=0; missed=0; \
	for entry in $(PORT_CASES_PRODUCTS); do \
	  $(call port_case_split,entry); \
	  for pair in $(PORT_CASES_BEFORE); do \
	    case_name=$${pair%%:*}; mutant=$${pair##*:}; \
	    folder=$(PORT_CASES_DIR)/before_mend/$$name/$$mutant; log=$$folder/$$case_name.log; \
	    rm -rf $$folder; \
	    if python3 -B tests/mutant_copy.py $$mutant $$folder --rtl $$(dirname $$list); then \
	      $(call port_case_run,$$case_name,$$folder/mcr.f,$$period,$$bound,$$log,); status=$$?; \
	    else \
	      mkdir -p $$folder; echo "no copy of $$mutant" > $$log; status=1; \
	    fi; \
	    last="$(call port_case_last,$$log)"; \
	    if [ $$status -eq 0 ] && [ "$${last:0:10}" = "BENCH FAIL" ]; then \
	      caught=$$((caught + 1)); echo "CAUGHT $$mutant by $$case_name on $$name"; \
	    else \
	      missed=$$((missed + 1)); echo "MISSED $$mutant by $$case_name on $$name (simulator exit $$status): $$last"; \
	    fi; \
	    grep 'BENCH FAIL at' $$log | head -2 | cut -c 1-160 | sed 's/^/  /'; \
	  done; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ]

# $(call egress_rate_runs,FOLDER,PLUSARGS) runs the measurement for every product and seed into FOLDER/NAME/seedN.log
define egress_rate_runs
@for entry in $(PORT_CASES_PRODUCTS); do \
  $(call port_case_split,entry); \
  for seed in $(PORT_CASES_SEEDS); do \
    log=$(1)/$$name/seed$$seed.log; \
    $(call port_case_run,egress_rate,$$list,$$period,$$bound,$$log,+seed=$$seed $(2)); \
    echo $$? > $$log.status; \
  done; \
done
endef

# $(call egress_rate_table,FOLDER,TITLE) writes FOLDER.txt: every FIGURE line with its product and seed, then the worst
# drain per product and kind (the drain's name up to its first underscore), and prints the worst drains
define egress_rate_table
@{ echo "$(2)"; echo; \
  for entry in $(PORT_CASES_PRODUCTS); do \
    name=$${entry%%:*}; \
    for seed in $(PORT_CASES_SEEDS); do \
      grep '^FIGURE ' $(1)/$$name/seed$$seed.log | sed "s/^/$$name seed $$seed /"; \
    done; \
  done; } > $(1).txt
@{ echo; echo "Worst drain per product and kind"; \
  awk '$$4 == "FIGURE" && $$9 > 0 { split($$5, part, "_"); key = $$1 " " part[1]; \
    if (!(key in worst) || $$6 * cycles[key] < flits[key] * $$9) { worst[key] = $$5 " seed " $$3; flits[key] = $$6; cycles[key] = $$9 } } \
    END { for (key in worst) printf "%s: %s, %d flits in %d cycles, %d per 1,000\n", key, worst[key], flits[key], cycles[key], \
      int(flits[key] * 1000 / cycles[key]) }' $(1).txt | sort; } > $(1).worst
@cat $(1).worst >> $(1).txt && rm $(1).worst
@sed -n '/^Worst drain/,$$p' $(1).txt | sed 's/^/  /'
endef

# The measurement at the interface's bar. A product passes when every seed's run
# exits cleanly and ends with BENCH PASS.
egress-rate: $(PORT_CASES_SOURCES)
	@rm -rf $(PORT_CASES_DIR)/egress_rate
	$(call egress_rate_runs,$(PORT_CASES_DIR)/egress_rate,+rate_bar=$(EGRESS_RATE_BAR) +rate_span=$(EGRESS_RATE_SPAN))
	$(call egress_rate_table,$(PORT_CASES_DIR)/egress_rate,Egress rate at the bar of $(EGRESS_RATE_BAR) per 1000 cycles over drains of $(EGRESS_RATE_SPAN) flits or more)
	@passed=0; failed=0; \
	for entry in $(PORT_CASES_PRODUCTS); do \
	  $(call port_case_split,entry); \
	  short=""; \
	  for seed in $(PORT_CASES_SEEDS); do \
	    log=$(PORT_CASES_DIR)/egress_rate/$$name/seed$$seed.log; \
	    if [ "$$(cat $$log.status)" != 0 ] || [ "$(call port_case_last,$$log)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log \
	        || grep -q 'GATE BOUND FAIL' $$log || ! $(call port_case_clean,$$log,$$bound); then \
	      short="$$short $$seed"; \
	    fi; \
	  done; \
	  if [ -z "$$short" ]; then \
	    passed=$$((passed + 1)); echo "PASS egress_rate on $$name, seeds $(PORT_CASES_SEEDS)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL egress_rate on $$name, seeds$$short"; \
	    grep -h 'BENCH FAIL at' $$(for seed in $$short; do echo $(PORT_CASES_DIR)/egress_rate/$$name/seed$$seed.log; done) \
	      | head -3 | cut -c 1-160 | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed, figures in $(PORT_CASES_DIR)/egress_rate.txt"; \
	[ $$failed -eq 0 ]

# The same at one flit a cycle, where the case must fail. A product shows the shortfall when some seed's run ends
# with BENCH FAIL from the bar alone, and no run stops short or fails on anything else.
egress-rate-full: $(PORT_CASES_SOURCES)
	@rm -rf $(PORT_CASES_DIR)/egress_rate_full
	$(call egress_rate_runs,$(PORT_CASES_DIR)/egress_rate_full,+rate_bar=1000)
	$(call egress_rate_table,$(PORT_CASES_DIR)/egress_rate_full,Egress rate at the bar of 1000 per 1000 cycles)
	@shown=0; missed=0; \
	for entry in $(PORT_CASES_PRODUCTS); do \
	  $(call port_case_split,entry); \
	  short=0; broken=""; \
	  for seed in $(PORT_CASES_SEEDS); do \
	    log=$(PORT_CASES_DIR)/egress_rate_full/$$name/seed$$seed.log; last="$(call port_case_last,$$log)"; \
	    if [ "$$(cat $$log.status)" != 0 ] || grep 'BENCH FAIL at' $$log | grep -q -v 'below the bar' \
	        || grep -q 'GATE BOUND FAIL' $$log || ! $(call port_case_clean,$$log,$$bound); then \
	      broken="$$broken $$seed"; \
	    elif [ "$${last:0:10}" = "BENCH FAIL" ]; then \
	      short=$$((short + 1)); \
	    elif [ "$$last" != "BENCH PASS" ]; then \
	      broken="$$broken $$seed"; \
	    fi; \
	  done; \
	  if [ $$short -gt 0 ] && [ -z "$$broken" ]; then \
	    shown=$$((shown + 1)); echo "SHORT egress_rate on $$name: $$short of $(words $(PORT_CASES_SEEDS)) seeds below 1000 per 1,000"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED egress_rate on $$name: $$short seeds below 1000 per 1,000, broken runs:$${broken:- none}"; \
	  fi; \
	done; \
	echo "$$shown products short of one flit a cycle, $$missed not shown, figures in $(PORT_CASES_DIR)/egress_rate_full.txt"; \
	[ $$missed -eq 0 ]
