# Polokwane-MCR build. The tool commands live in tools/tools.mk; this file names stages and checks.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# Machine image: the layout platforms, and a Python with the klayout module for the GDS merge
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tb/tb.mk
include tools/sim.mk
include tools/checks.mk
include tools/power.mk
include eco/eco.mk
include eco2/eco2.mk
include grade/grade.mk
include grade/cases.mk
include d48k/d48k.mk
include tests/counter_case.mk
include tests/reserve_bound.mk
include d48k/width_check.mk
include r13/r13.mk
include lp/lp.mk
include lp/gate_bound.mk
include lp/cases.mk
include scripts/power_census.mk
include tests/port_cases.mk
include tests/one_bank.mk

.PHONY: all early design-files

# Release 1.3: synthesis, the equivalence of the synthesized and placed netlists, and the early sign-off
all: synth-1.3 equiv-1.3 early-1.3

# Constraints and taps before routing: on the placed DEF once the layout gives PLACED_DEF, else on the netlist
SIGNOFF_CONFIG = signoff/mcr.toml
EARLY_INPUT = $(or $(PLACED_DEF),$(SYNTH_NETLIST))

early: design-files $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# design.json must list exactly the files of rtl/mcr.f, in its order
DESIGN_JSON ?= design.json
design-files:
	@python3 -c 'import json, re, sys; \
	listed = [re.sub(r"(//|#).*", "", line).strip() for line in open("$(RTL_LIST)")]; \
	listed = [name for name in listed if name]; \
	stated = json.load(open("$(DESIGN_JSON)"))["files"]; \
	sys.exit(0) if stated == listed else sys.exit("$(DESIGN_JSON) files differ from $(RTL_LIST): %s against %s" % (stated, listed))'

# Continuous integration
# The README's test command. Each step runs even when an earlier one failed, and the last line counts them.
CI_STEPS = ci-function bench-units flow-ci-1.3 ci-eco ci-1200 ci-48k reserve-bound-48k width-check-48k width-check-48k-fails counter-case counter-case-mutant ci-lp cases-lp port-cases port-cases-before egress-rate egress-rate-full one-bank one-bank-fails
SIGNOFF_CI_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci ci-function
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI PASS $$step"; \
	  else failed=$$((failed + 1)); echo "CI FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function: design-files
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/function -j 8
