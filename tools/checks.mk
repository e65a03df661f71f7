# Gate-level checks in the simulator: scan shift through every chain, and both resets from an unknown state.
# Each run copies the netlist it tests into build/checks first, because the layout rewrites build/flow meanwhile.
# The netlists are not rebuilt here: run synth or place_detail first, or name another with SCAN_NETLIST or RESET_NETLISTS.

CHECKS_DIR = build/checks
CHECK_SEED ?= 1
CHECK_SIMULATE = $(SIMULATE) -nospecify --seed $(CHECK_SEED) --top tb +incdir+$(abspath tests) +incdir+.
CHECK_OPTIONS = --simulate '$(CHECK_SIMULATE)' --liberty $(ASAP7_CELL_LIBS) --models $(wildcard models/*.v)
GATE_CHECK = python3 -B tests/gate_checks.py

SCAN_NETLIST ?= $(PLACED_NETLIST)
RESET_NETLISTS ?= $(SYNTH_NETLIST) $(PLACED_NETLIST)
SCAN_BREAK_CHAIN ?= 5
RESET_BREAK_PORT ?= eg3_valid

.PHONY: scan-shift scan-shift-fails reset-x reset-x-fails

# make scan-shift SCAN_NETLIST=build/flow/final.v for the routed netlist
scan-shift:
	@$(GATE_CHECK) scan-shift $(SCAN_NETLIST) --folder $(CHECKS_DIR)/scan_shift/$(basename $(notdir $(SCAN_NETLIST))) $(CHECK_OPTIONS)

scan-shift-fails:
	@$(GATE_CHECK) scan-shift-fails $(SCAN_NETLIST) --chain $(SCAN_BREAK_CHAIN) \
	  --folder $(CHECKS_DIR)/scan_shift_fails $(CHECK_OPTIONS)

reset-x:
	@$(GATE_CHECK) reset-x $(RESET_NETLISTS) --folder $(CHECKS_DIR)/reset_x $(CHECK_OPTIONS)

reset-x-fails:
	@$(GATE_CHECK) reset-x-fails $(lastword $(RESET_NETLISTS)) --port $(RESET_BREAK_PORT) \
	  --folder $(CHECKS_DIR)/reset_x_fails $(CHECK_OPTIONS)
