# Gating assertion of mcr-lp (tests/gate_bound.sv) in every run of the locked bench, and on a copy whose read gate
# opens a cycle late

GATE_BOUND_DIR = $(LP_DIR)/tb
GATE_FAILS_DIR = $(LP_DIR)/gate_fails
GATE_FAILS_LIST = $(GATE_FAILS_DIR)/rtl/mcr.f
GATE_FAILS_COPY = $(GATE_FAILS_DIR)/done

# Runs that read a word from an empty store in the cycle after it was written. latency, pool_reserve and
# write_vs_read also use the stores, but only behind stalled branches, so the late gate passes them unseen.
GATE_FAILS_RUNS = stall errors core_reset both_resets random

# $(call gate_bound_last,LOG) is the bench's own last line, without the simulator's and the assertion's lines
gate_bound_last = $$(grep -v -e '^- ' -e '^GATE BOUND' $(1) | tail -n 1)

.PHONY: gate-bound-lp gate-bound-lp-fails

# A run passes with the bench's own pass and three summary lines of the assertion, each with edges and no miss
gate-bound-lp: lp-src eco-src
	@$(LP_MAKE) $(addprefix $(GATE_BOUND_DIR)/runs/,$(addsuffix .log,$(TB_RUNS)))
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(GATE_BOUND_DIR)/runs/$$run.log; last="$(call gate_bound_last,$$log)"; \
	  clean=$$(grep -c '^GATE BOUND [a-z ]* checked [1-9][0-9]* edges, [0-9]* openings, [0-9]* accesses, 0 misses$$' $$log); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'GATE BOUND FAIL' $$log && [ $$clean -eq 3 ]; then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$run: $$(grep -m 1 -e 'BENCH FAIL' -e 'GATE BOUND FAIL' $$log || echo "$${last:-no bench verdict}")"; \
	  fi; \
	  grep '^GATE BOUND [a-z ]* checked' $$log | sed 's/^/  /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The read gate's cover is ANDed with its own value of the cycle before, so the gate stays closed in the first cycle
# of a stored word while the exact read enable already asks for it
$(GATE_FAILS_COPY): $(LP_SOURCES) lp/gate_bound.mk
	rm -rf $(GATE_FAILS_DIR)/rtl && mkdir -p $(GATE_FAILS_DIR)
	cp -r $(LP_SRC)/rtl $(GATE_FAILS_DIR)/
	sed -i -e 's/^\( *\)assign queue_read_clock_enable = |may_read;/\1reg read_cover_before;\n\1always @(posedge gated_clk) read_cover_before <= |may_read;\n\1assign queue_read_clock_enable = (|may_read) \& read_cover_before;/' \
	  $(GATE_FAILS_DIR)/rtl/mcr_branch.v
	@grep -q 'queue_read_clock_enable = (|may_read) & read_cover_before' $(GATE_FAILS_DIR)/rtl/mcr_branch.v || \
	  { echo "gate-bound-lp-fails: the read gate's cover was not found in mcr_branch.v"; exit 1; }
	sed -e 's@^$(LP_SRC)/rtl/@$(GATE_FAILS_DIR)/rtl/@' $(LP_RTL_LIST) > $(GATE_FAILS_LIST)
	@touch $@

# Passes when the assertion reports a missed queue read in each of those runs. The error limit is raised so that the
# bench goes on past the first miss and gives its own verdict on the broken copy.
gate-bound-lp-fails: $(GATE_FAILS_COPY) eco-src
	@$(MAKE) --no-print-directory bench-build TB_DIR=$(GATE_FAILS_DIR)/tb TB_RTL_LIST=$(GATE_FAILS_LIST) \
	  TB_FILES="$(ECO_TB_FILES) $(LP_GATE_BOUND)"
	@$(foreach run,$(GATE_FAILS_RUNS),$(GATE_FAILS_DIR)/tb/tb_mcr/Vtb_mcr $(call tb_plusargs,$(run)) +verilator+error+limit+100 \
	  +period_ns=$(TB_PERIOD_NS) > $(GATE_FAILS_DIR)/$(run).log 2>&1;) true
	@caught=0; missed=0; \
	for run in $(GATE_FAILS_RUNS); do \
	  log=$(GATE_FAILS_DIR)/$$run.log; last="$(call gate_bound_last,$$log)"; \
	  grep -m 1 'GATE BOUND FAIL at' $$log | sed 's/^/  /'; \
	  grep '^GATE BOUND queue reads' $$log | sed 's/^/  /'; \
	  echo "  bench: $$(grep -m 1 'BENCH FAIL at' $$log || echo "$${last:-no bench verdict}")"; \
	  if grep -q 'GATE BOUND FAIL at .* queue reads access' $$log \
	      && grep -q '^GATE BOUND queue reads checked [0-9]* edges, [0-9]* openings, [0-9]* accesses, [1-9][0-9]* misses$$' $$log; then \
	    caught=$$((caught + 1)); echo "PASS $$run: the assertion reports reads under a closed gate"; \
	  else \
	    missed=$$((missed + 1)); echo "FAIL $$run: no missed read reported"; \
	  fi; \
	done; \
	echo "$$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]
