# Release 1.2: the scan_en tree within its fanout, as an ECO on the release 1.1 routed database.
# The RTL is release 1.1's patched copy (eco/eco.mk), and so are the benches, synthesis and equivalence.

ECO2_DIR = build/eco2
ECO2_FLOW_DIR = $(ECO2_DIR)/flow
ECO2_FINAL_DEF = $(ECO2_FLOW_DIR)/final.def
ECO2_FINAL_NETLIST = $(ECO2_FLOW_DIR)/final.v
ECO2_FINAL_SPEF = $(ECO2_FLOW_DIR)/final.spef
ECO2_GDS = $(ECO2_FLOW_DIR)/mcr.gds
ECO2_CHANGES = $(ECO2_FLOW_DIR)/reports/eco_scan_enable.changes

# Start of the ECO
# Release 1.1's routed database as make rebuilds it. Its DEF must be byte for byte that of release 1.1.
ECO2_START = $(ECO_FLOW_DIR)/final.odb

.PHONY: eco2-start-check
eco2-start-check: $(ECO_FINAL_DEF)
	@expected=$$(cat eco2/release-1.1.sha256); found=$$(sha256sum $(ECO_FINAL_DEF) | cut -d' ' -f1); \
	if [ "$$found" != "$$expected" ]; then \
	  echo "FAIL eco start: $(ECO_FINAL_DEF) has sha256 $$found, release 1.1's is $$expected"; exit 1; fi; \
	echo "eco start: $(ECO_FINAL_DEF) is release 1.1's routed DEF (sha256 $$found)"

$(ECO2_FLOW_DIR)/start.checked: $(ECO_FINAL_DEF) eco2/release-1.1.sha256
	@$(MAKE) --no-print-directory eco2-start-check
	@mkdir -p $(@D) && touch $@

# The stage
# One layout session: the tree's loads moved and split, the new buffers placed with every released cell locked, the
# changed nets routed, and the final database, DEF, netlist and parasitics written
ECO2_ENVIRONMENT = FLOW_BUILD=$(abspath $(ECO2_FLOW_DIR)) FLOW_SDC=$(abspath $(SYNTH_SDC)) FLOW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
  ECO_START=$(abspath $(ECO2_START))
ECO2_STAGE_INPUTS = flow/eco_scan_enable.tcl flow/scan_enable_tree.tcl $(ECO_SETTINGS) tools/route_options.tcl \
  $(ECO2_START) $(SYNTH_SDC)

.PHONY: eco2 eco2-flow eco_scan_enable
eco2: $(ECO2_GDS)
eco2-flow eco_scan_enable: $(ECO2_FLOW_DIR)/final.odb

$(ECO2_FLOW_DIR)/eco_scan_enable.inputs: private THREADS = $(FLOW_THREADS)
$(ECO2_FLOW_DIR)/eco_scan_enable.inputs: content_check $(ECO2_STAGE_INPUTS) $(ECO2_FLOW_DIR)/start.checked
	$(call content_stamp,$(ECO2_STAGE_INPUTS),$(LAYOUT_RUN) $(LAYOUT_VERSION))

$(ECO2_FLOW_DIR)/final.odb: private THREADS = $(FLOW_THREADS)
$(ECO2_FLOW_DIR)/final.odb: $(ECO2_FLOW_DIR)/eco_scan_enable.inputs
	@mkdir -p $(ECO2_FLOW_DIR)/logs $(ECO2_FLOW_DIR)/reports
	@rm -f $@
	@start=$$(date +%s); \
	$(ECO2_ENVIRONMENT) taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) flow/eco_scan_enable.tcl > $(ECO2_FLOW_DIR)/logs/eco_scan_enable.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -h -E '^(FLOW-FAIL|scan|timing|placement|routing|antenna|electrical)' $(ECO2_FLOW_DIR)/logs/eco_scan_enable.log; \
	echo "eco_scan_enable $$seconds s" > $(ECO2_FLOW_DIR)/reports/eco_scan_enable.time; \
	if [ $$status -ne 0 ] || [ ! -s $@ ]; then \
	  tail -30 $(ECO2_FLOW_DIR)/logs/eco_scan_enable.log; echo "eco_scan_enable: failed after $$seconds s"; rm -f $@; exit 1; fi; \
	echo "eco_scan_enable: $$seconds s"

$(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_FINAL_SPEF) $(ECO2_CHANGES): $(ECO2_FLOW_DIR)/final.odb
	@test -s $@

ECO2_GDS_COMMAND = $(PYTHON_EXE) flow/gds.py --def $(ECO2_FINAL_DEF) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
  --gds-dir $(FLOW_HOME)/platforms/asap7/gds --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --out $(ECO2_GDS)
$(ECO2_FLOW_DIR)/gds.inputs: content_check $(ECO2_FINAL_DEF) flow/gds.py
	$(call content_stamp,$(ECO2_FINAL_DEF) flow/gds.py,$(ECO2_GDS_COMMAND))
$(ECO2_GDS): $(ECO2_FLOW_DIR)/gds.inputs
	@rm -f $@
	$(ECO2_GDS_COMMAND) > $(ECO2_FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO2_FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -3 $(ECO2_FLOW_DIR)/logs/gds.log

# Why the tree broke
# Replays the repair behind the clock tree of release 1.0 on its clock tree database and counts the tree after
# each step (runs/release-1.2.rst)
.PHONY: scan-enable-cause
scan-enable-cause: private THREADS = $(FLOW_THREADS)
scan-enable-cause: $(FLOW_DIR)/cts.odb
	@mkdir -p $(ECO2_DIR)/cause
	$(FLOW_ENVIRONMENT) taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) flow/scan_enable_cause.tcl > $(ECO2_DIR)/cause/scan_enable_cause.log 2>&1 || \
	  { tail -20 $(ECO2_DIR)/cause/scan_enable_cause.log; exit 1; }
	@grep -h -E '^(FLOW-FAIL|scan)' $(ECO2_DIR)/cause/scan_enable_cause.log

# Shift-mode timing with scan_en switching
# The tree's paths to the SE pins, timed with the tester's budget on scan_en (flow/eco_scan_enable_timing.tcl).
# scan-enable-timing-fails sees it fail on parasitics in which the net of one new buffer has 200 times its
# capacitance.
SCAN_ENABLE_TIMING_DIR ?= $(ECO2_FLOW_DIR)
SCAN_ENABLE_TIMING_SPEF ?= $(ECO2_FINAL_SPEF)
SCAN_ENABLE_TIMING = FLOW_BUILD=$(abspath $(SCAN_ENABLE_TIMING_DIR)) FLOW_SDC=$(abspath $(SYNTH_SDC)) \
  FLOW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) flow/eco_scan_enable_timing.tcl

.PHONY: scan-enable-timing scan-enable-timing-fails
scan-enable-timing: private THREADS = $(FLOW_THREADS)
scan-enable-timing: $(ECO2_FLOW_DIR)/final.odb $(ECO2_FINAL_SPEF)
	@mkdir -p $(SCAN_ENABLE_TIMING_DIR)/logs
	@FLOW_TIMING_SPEF=$(abspath $(SCAN_ENABLE_TIMING_SPEF)) $(SCAN_ENABLE_TIMING) > $(SCAN_ENABLE_TIMING_DIR)/logs/scan_enable_timing.log 2>&1; \
	  status=$$?; grep -h -E '^(FLOW-FAIL|scan|timing|electrical)' $(SCAN_ENABLE_TIMING_DIR)/logs/scan_enable_timing.log; \
	  if [ $$status -ne 0 ]; then echo "scan-enable-timing: failed (exit $$status)"; exit 1; fi

scan-enable-timing-fails: private THREADS = $(FLOW_THREADS)
scan-enable-timing-fails: $(ECO2_FLOW_DIR)/final.odb $(ECO2_FINAL_SPEF)
	@mkdir -p $(ECO2_DIR)/altered/logs
	python3 scripts/alter_spef.py $(ECO2_FINAL_SPEF) $(ECO2_DIR)/altered/slow_tree.spef --net-pattern '^scan_en_split_0_out$$' --factor 200
	@FLOW_TIMING_SPEF=$(abspath $(ECO2_DIR)/altered/slow_tree.spef) FLOW_TIMING_DB=$(abspath $(ECO2_FLOW_DIR))/final.odb \
	  FLOW_BUILD=$(abspath $(ECO2_DIR)/altered) FLOW_SDC=$(abspath $(SYNTH_SDC)) FLOW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
	  taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) flow/eco_scan_enable_timing.tcl > $(ECO2_DIR)/altered/logs/scan_enable_timing.log 2>&1; \
	  status=$$?; grep -h -E '^(FLOW-FAIL|timing|electrical)' $(ECO2_DIR)/altered/logs/scan_enable_timing.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FLOW-FAIL' $(ECO2_DIR)/altered/logs/scan_enable_timing.log; then \
	    echo "scan-enable-timing-fails: the timing check did not fail on slow_tree.spef (exit $$status)"; exit 1; fi; \
	  echo "scan-enable-timing-fails: the timing check fails on slow_tree.spef, as it must"

# What the ECO changed
# The release 1.1 and the ECO's routed DEF, against the stage's list of changes (scripts/eco_tree_check.py).
# eco2-check-fails sees the check fail on copies of the ECO's DEF with one more changed net and with a moved cell.
ECO2_CHECK = python3 -B scripts/eco_tree_check.py --start $(ECO_FINAL_DEF) --changes $(ECO2_CHANGES)
ECO2_CHECK_REPORT = $(ECO2_FLOW_DIR)/reports/eco_tree_check.txt

.PHONY: eco2-check eco2-check-fails
eco2-check: $(ECO2_FINAL_DEF) $(ECO_FINAL_DEF) $(ECO2_CHANGES)
	$(ECO2_CHECK) --final $(ECO2_FINAL_DEF) --report $(ECO2_CHECK_REPORT)

eco2-check-fails: $(ECO2_FINAL_DEF) $(ECO_FINAL_DEF) $(ECO2_CHANGES)
	@mkdir -p $(ECO2_DIR)/altered
	python3 -B scripts/eco_tree_check.py --alter-net $(ECO2_FINAL_DEF) $(ECO2_CHANGES) $(ECO2_DIR)/altered/net.def
	python3 -B scripts/eco_tree_check.py --alter-move $(ECO2_FINAL_DEF) $(ECO2_DIR)/altered/moved.def
	@for case in net:nets moved:moved; do \
	  name=$${case%%:*}; target=$${case##*:}; \
	  $(ECO2_CHECK) --final $(ECO2_DIR)/altered/$$name.def > $(ECO2_DIR)/altered/$$name.out 2>&1; status=$$?; \
	  grep -E '^FAIL' $(ECO2_DIR)/altered/$$name.out; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $$target" $(ECO2_DIR)/altered/$$name.out; then \
	    echo "eco2-check-fails: the check did not fail $$target on $$name.def (exit $$status)"; exit 1; fi; \
	  echo "eco2-check-fails: $$name.def fails $$target, as it must"; \
	done

# The [frozen] table of the ECO's configuration, generated from the stage's changes and committed with the layout
ECO2_FROZEN = signoff/mcr_eco2.frozen.toml
ECO2_FROZEN_COMMAND = python3 -B scripts/eco_tree_check.py --start $(ECO_FINAL_DEF) --changes $(ECO2_CHANGES) \
  --frozen-start $(ECO_FINAL_DEF)

.PHONY: eco2-frozen eco2-frozen-check
eco2-frozen: $(ECO2_CHANGES)
	$(ECO2_FROZEN_COMMAND) --frozen $(ECO2_FROZEN)

eco2-frozen-check: $(ECO2_CHANGES)
	@$(ECO2_FROZEN_COMMAND) --frozen $(ECO2_DIR)/frozen.toml > /dev/null
	@if cmp -s $(ECO2_DIR)/frozen.toml $(ECO2_FROZEN); then echo "eco frozen: $(ECO2_FROZEN) matches the layout"; \
	else echo "FAIL eco frozen: $(ECO2_FROZEN) differs from the layout's changes (make eco2-frozen)"; exit 1; fi

# Views and sign-off of the current release
ECO2_SIGNOFF_CONFIG = signoff/mcr_eco2.toml
ECO2_SIGNOFF_OUT = build/signoff/mcr_eco2
ECO2_OVERRIDES = VIEW_FLOW_DIR=$(ECO2_FLOW_DIR) FINAL_DEF=$(ECO2_FINAL_DEF) FINAL_NETLIST=$(ECO2_FINAL_NETLIST) \
  FINAL_SPEF=$(ECO2_FINAL_SPEF) FINAL_GDS=$(ECO2_GDS) VIEWS_CHECK_DIR=$(ECO2_DIR)/views-check \
  VIEWS_SIGNOFF_REPORT=$(ECO2_SIGNOFF_OUT)/report.json VIEWS_COMMIT_DIR=eco2/views PLACED_DEF=$(ECO2_FINAL_DEF) \
  FEEDS_DEF=$(ECO2_FINAL_DEF) CHECKS_DIR=$(ECO2_DIR)/checks $(ECO_BENCH_OVERRIDES)
ECO2_OWN_CHECKS = eco2-check eco-check scan-enable-timing layout-views handoff-figures flow-check \
  "scan-shift SCAN_NETLIST=$(ECO2_FINAL_NETLIST)" "reset-x RESET_NETLISTS='$(ECO_SYNTH_NETLIST) $(ECO2_FINAL_NETLIST)'" \
  idle-power

.PHONY: views views-commit-eco2 signoff-1.2
views: $(ECO2_GDS) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_FINAL_SPEF)
	$(MAKE) --no-print-directory layout-views $(ECO2_OVERRIDES)

views-commit-eco2: $(ECO2_GDS) $(ECO2_FINAL_DEF) $(ECO2_FINAL_SPEF)
	$(MAKE) --no-print-directory views-commit $(ECO2_OVERRIDES)

signoff-1.2: $(ECO2_GDS) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_FINAL_SPEF) $(ECO_SYNTH_NETLIST) $(ECO_SOURCES)
	@mkdir -p $(ECO2_FLOW_DIR)/reports
	$(MAKE) --no-print-directory $(ECO2_OVERRIDES) $(addprefix $(ECO2_FLOW_DIR)/views/,mcr.lef mcr_slow.lib mcr_fast.lib)
	@failed=""; \
	$(MAKE) --no-print-directory eco2-frozen-check || failed="$$failed eco2-frozen-check"; \
	$(MAKE) --no-print-directory feeds-check $(ECO2_OVERRIDES) || failed="$$failed feeds-check"; \
	signoff run $(ECO2_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT) || failed="$$failed sign-off"; \
	for check in $(ECO2_OWN_CHECKS); do \
	  eval $(MAKE) --no-print-directory $(ECO2_OVERRIDES) $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-1.2: failed:$$failed"; exit 1; fi; \
	echo "signoff-1.2: the sign-off command and every own check passed"

# Picture of the ECO's final DEF, drawn by OpenROAD without a display
.PHONY: eco2-picture
eco2-picture: $(ECO2_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=final FLOW_BUILD=$(abspath $(ECO2_FLOW_DIR)) \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO2_FLOW_DIR)/logs/picture.log 2>&1 || \
	  { tail -20 $(ECO2_FLOW_DIR)/logs/picture.log; exit 1; }
	@echo "picture: $(ECO2_FLOW_DIR)/final.png"

# How far the committed timing models of release 1.2 moved against release 1.1's, arc by arc at one point
.PHONY: views-diff-1.2
views-diff-1.2:
	@for corner in slow fast; do python3 -B scripts/liberty_diff.py eco/views/mcr_$$corner.lib eco2/views/mcr_$$corner.lib || exit 1; done
