# Release 1.1: the bank arbiter change as an ECO on the release 1.0 database.
# eco/rtl.patch and eco/tb.patch apply to a copy of rtl/ and tb/ under build/eco/src, which the ECO's synthesis,
# benches and sign-off read. Release 1.0's sources and flow stay as they are.

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL_LIST = $(ECO_SRC)/rtl/mcr.f
ECO_SOURCES = $(ECO_SRC)/done

include eco/bench.mk

.PHONY: eco-src

eco-src: $(ECO_SOURCES)

$(ECO_SRC).inputs: content_check
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES),patch -p1)

# The copy's file list names its own files, from the project's root
$(ECO_SOURCES): $(ECO_SRC).inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }; \
	  echo "applied $$patch"; \
	done
	sed -e 's@^rtl/@$(ECO_SRC)/rtl/@' $(RTL_LIST) > $(ECO_RTL_LIST)
	@touch $@

# Synthesis of the patched copy, with the script and constraints of release 1.0
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/mcr.v
ECO_SYNTH_COMMAND = $(call synth_command,$(ECO_SYNTH_DIR),$(ECO_RTL_LIST))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: content_check $(ECO_SOURCES)
	$(call content_stamp,$(ECO_RTL_LIST) $(shell sed -e 's@//.*@@' $(RTL_LIST) | sed -e 's@^rtl/@$(ECO_SRC)/rtl/@') tools/synth.tcl $(SYNTH_SDC),$(ECO_SYNTH_COMMAND) $(SYNTH_VERSION))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/hints
	$(ECO_SYNTH_COMMAND) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/reports/vt.txt

# Start of the ECO
# The routed database that make rebuilds from release 1.0's committed files. Its DEF must be byte for byte that of
# release 1.0, or the ECO would patch another layout.
ECO_START = $(FLOW_DIR)/final.odb
RELEASE_DEF = $(FLOW_DIR)/final.def
RELEASE_NETLIST = $(FLOW_DIR)/final.v

.PHONY: eco-start-check
eco-start-check: $(RELEASE_DEF)
	@expected=$$(cat eco/release-1.0.sha256); found=$$(sha256sum $(RELEASE_DEF) | cut -d' ' -f1); \
	if [ "$$found" != "$$expected" ]; then \
	  echo "FAIL eco start: $(RELEASE_DEF) has sha256 $$found, release 1.0's is $$expected"; exit 1; fi; \
	echo "eco start: $(RELEASE_DEF) is release 1.0's routed DEF (sha256 $$found)"

# Patch data
# The fan-in cones of the endpoints that the RTL change names, from the two synthesized netlists
ECO_PATCH = $(ECO_DIR)/patch/patch.tcl
ECO_PATCH_COMMAND = python3 -B scripts/eco_patch.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) \
  --scope eco/scope.txt --tcl $(ECO_PATCH) --report $(ECO_DIR)/patch/report.txt

$(ECO_DIR)/patch/inputs.sha256: content_check $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call content_stamp,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_patch.py eco/scope.txt,$(ECO_PATCH_COMMAND))

$(ECO_PATCH): $(ECO_DIR)/patch/inputs.sha256
	$(ECO_PATCH_COMMAND)

# The ECO stages
# Layout runs on the released database, each from the checkpoint before it: the patch, placement of the new cells,
# scan and clock joins and functional repair (eco_function); hold in the shift mode (eco_shift); routing of the
# patch and its neighbours (eco_route); slew and load repair on extracted parasitics (eco_repair); fill, checks
# and the final database, DEF, netlist and parasitics in build/eco/flow (eco_final).
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_ENVIRONMENT = FLOW_BUILD=$(abspath $(ECO_FLOW_DIR)) FLOW_SDC=$(abspath $(SYNTH_SDC)) FLOW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
  ECO_START=$(abspath $(ECO_START)) ECO_PATCH=$(abspath $(ECO_PATCH))
ECO_SETTINGS = $(FLOW_SETTINGS) flow/eco_common.tcl
ECO_FINAL_DEF = $(ECO_FLOW_DIR)/final.def
ECO_RELEASE_HOLD = $(ECO_FLOW_DIR)/release_hold.tsv
RELEASE_SPEF = $(FLOW_DIR)/final.spef
ECO_FINAL_NETLIST = $(ECO_FLOW_DIR)/final.v
ECO_FINAL_SPEF = $(ECO_FLOW_DIR)/final.spef
ECO_GDS = $(ECO_FLOW_DIR)/mcr.gds

.PHONY: eco eco-flow eco-gds eco_function eco_shift eco_route eco_repair eco_final
eco: eco-gds
eco-flow: $(ECO_FLOW_DIR)/final.odb
eco_function: $(ECO_FLOW_DIR)/eco_function.odb
eco_shift: $(ECO_FLOW_DIR)/eco_shift.odb
eco_route: $(ECO_FLOW_DIR)/eco_route.odb
eco_repair: $(ECO_FLOW_DIR)/eco_repair.odb
eco_final: $(ECO_FLOW_DIR)/final.odb

# $(call eco_stage,STAGE,OUTPUT,INPUTS)
define eco_stage
$(ECO_FLOW_DIR)/$(1).inputs: private THREADS = $(FLOW_THREADS)
$(ECO_FLOW_DIR)/$(1).inputs: content_check $(3) flow/$(1).tcl $(ECO_SETTINGS)
	$$(call content_stamp,flow/$(1).tcl $(ECO_SETTINGS) $(3),$$(LAYOUT_RUN) $$(LAYOUT_VERSION))

$(ECO_FLOW_DIR)/$(2).odb: private THREADS = $(FLOW_THREADS)
$(ECO_FLOW_DIR)/$(2).odb: $(ECO_FLOW_DIR)/$(1).inputs
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	@rm -f $$@
	@start=$$$$(date +%s); \
	$(ECO_ENVIRONMENT) taskset -c $(FLOW_CPUS) $$(LAYOUT_RUN) flow/$(1).tcl > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	grep -h -E '^(FLOW-FAIL|eco|scan|timing|placement|routing|antenna|electrical|repair|patch)' $(ECO_FLOW_DIR)/logs/$(1).log; \
	echo "$(1) $$$$seconds s" > $(ECO_FLOW_DIR)/reports/$(1).time; \
	if [ $$$$status -ne 0 ] || [ ! -s $$@ ]; then \
	  tail -30 $(ECO_FLOW_DIR)/logs/$(1).log; echo "$(1): failed after $$$$seconds s"; rm -f $$@; exit 1; fi; \
	echo "$(1): $$$$seconds s"
endef

$(ECO_FLOW_DIR)/start.checked: $(RELEASE_DEF) eco/release-1.0.sha256
	@$(MAKE) --no-print-directory eco-start-check
	@mkdir -p $(@D) && touch $@

$(eval $(call eco_stage,eco_function,eco_function,$(ECO_PATCH) $(ECO_START) $(ECO_FLOW_DIR)/start.checked $(RELEASE_DEF) $(SYNTH_SDC)))
$(eval $(call eco_stage,eco_shift,eco_shift,$(ECO_FLOW_DIR)/eco_function.odb $(SHIFT_SDC)))
$(eval $(call eco_stage,eco_route,eco_route,$(ECO_FLOW_DIR)/eco_shift.odb $(SYNTH_SDC) tools/route_options.tcl flow/eco_near.tcl))
$(eval $(call eco_stage,eco_repair,eco_repair,$(ECO_FLOW_DIR)/eco_route.odb $(SYNTH_SDC) tools/route_options.tcl flow/eco_near.tcl $(ECO_RELEASE_HOLD)))
$(eval $(call eco_stage,eco_final,final,$(ECO_FLOW_DIR)/eco_repair.odb $(SYNTH_SDC)))

# Hold at the fast corner of release 1.0's endpoints, against which the repair stage tells the paths that the ECO
# made worse
$(ECO_FLOW_DIR)/eco_release_hold.inputs: private THREADS = $(FLOW_THREADS)
$(ECO_FLOW_DIR)/eco_release_hold.inputs: content_check $(ECO_START) $(RELEASE_SPEF) flow/eco_release_hold.tcl $(ECO_SETTINGS) $(SYNTH_SDC)
	$(call content_stamp,flow/eco_release_hold.tcl $(ECO_SETTINGS) $(ECO_START) $(RELEASE_SPEF) $(SYNTH_SDC),$(LAYOUT_RUN) $(LAYOUT_VERSION))

$(ECO_RELEASE_HOLD): private THREADS = $(FLOW_THREADS)
$(ECO_RELEASE_HOLD): $(ECO_FLOW_DIR)/eco_release_hold.inputs
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	@rm -f $@
	@$(ECO_ENVIRONMENT) ECO_START_SPEF=$(abspath $(RELEASE_SPEF)) taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) \
	  flow/eco_release_hold.tcl > $(ECO_FLOW_DIR)/logs/eco_release_hold.log 2>&1 || \
	  { tail -20 $(ECO_FLOW_DIR)/logs/eco_release_hold.log; rm -f $@; exit 1; }
	@grep -h -E '^(FLOW-FAIL|repair)' $(ECO_FLOW_DIR)/logs/eco_release_hold.log

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF): $(ECO_FLOW_DIR)/final.odb
	@test -s $@

ECO_GDS_COMMAND = $(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL_DEF) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
  --gds-dir $(FLOW_HOME)/platforms/asap7/gds --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --out $(ECO_GDS)
eco-gds: $(ECO_GDS)
$(ECO_FLOW_DIR)/gds.inputs: content_check $(ECO_FINAL_DEF) flow/gds.py
	$(call content_stamp,$(ECO_FINAL_DEF) flow/gds.py,$(ECO_GDS_COMMAND))
$(ECO_GDS): $(ECO_FLOW_DIR)/gds.inputs
	@rm -f $@
	$(ECO_GDS_COMMAND) > $(ECO_FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -3 $(ECO_FLOW_DIR)/logs/gds.log

# What the ECO changed
# The released and the ECO's routed DEF, compared cell by cell and net by net (scripts/eco_check.py).
# eco-check-fails shows the check failing on copies of the ECO's DEF in which one released cell has moved, and in
# which one wire has moved of a released net over 20 um from the patch.
ECO_CHECK = python3 -B scripts/eco_check.py --start $(RELEASE_DEF) --netlist $(RELEASE_NETLIST) --scope eco/scope.txt
ECO_CHANGES = $(ECO_FLOW_DIR)/reports/eco_check.txt

.PHONY: eco-check eco-check-fails
eco-check: $(ECO_FINAL_DEF) $(RELEASE_DEF) $(RELEASE_NETLIST)
	$(ECO_CHECK) --final $(ECO_FINAL_DEF) --report $(ECO_CHANGES)

# The list of changed cells alone, for the [frozen] table, whatever the check's verdict on the rerouted nets
$(ECO_DIR)/changes.txt: $(ECO_FINAL_DEF) $(RELEASE_DEF) $(RELEASE_NETLIST) scripts/eco_check.py eco/scope.txt
	@rm -f $@ $@.new
	-@$(ECO_CHECK) --final $(ECO_FINAL_DEF) --report $@.new > /dev/null
	@grep -q '^cells_removed ' $@.new || { echo "eco changes: the ECO check wrote no report"; exit 1; }
	@mv $@.new $@

eco-check-fails: $(ECO_FINAL_DEF) $(RELEASE_DEF) $(RELEASE_NETLIST)
	@mkdir -p $(ECO_DIR)/altered
	python3 -B scripts/eco_check.py --alter-move $(ECO_FINAL_DEF) $(ECO_DIR)/altered/moved.def
	@$(ECO_CHECK) --final $(ECO_DIR)/altered/moved.def --report $(ECO_DIR)/altered/moved.txt > $(ECO_DIR)/altered/moved.out 2>&1; \
	  status=$$?; grep -E '^FAIL' $(ECO_DIR)/altered/moved.out; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL moved' $(ECO_DIR)/altered/moved.out; then \
	    echo "eco-check-fails: the check did not fail on moved.def (exit $$status)"; exit 1; fi; \
	  echo "eco-check-fails: the check fails on moved.def, as it must"
	python3 -B scripts/eco_check.py --alter-reroute $(RELEASE_DEF) $(ECO_FINAL_DEF) $(ECO_DIR)/altered/rerouted.def
	@$(ECO_CHECK) --final $(ECO_DIR)/altered/rerouted.def --report $(ECO_DIR)/altered/rerouted.txt > $(ECO_DIR)/altered/rerouted.out 2>&1; \
	  status=$$?; grep -E '^FAIL' $(ECO_DIR)/altered/rerouted.out; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL rerouted' $(ECO_DIR)/altered/rerouted.out; then \
	    echo "eco-check-fails: the check did not fail on rerouted.def (exit $$status)"; exit 1; fi; \
	  echo "eco-check-fails: the check fails on rerouted.def, as it must"

# How far the committed timing models of release 1.1 moved against release 1.0's, arc by arc at one point
# (scripts/liberty_diff.py); views-diff-fails sees the comparison fail on a file without timing tables
.PHONY: views-diff views-diff-fails
views-diff:
	@for corner in slow fast; do python3 -B scripts/liberty_diff.py views/mcr_$$corner.lib eco/views/mcr_$$corner.lib || exit 1; done

views-diff-fails:
	@mkdir -p $(ECO_DIR)/altered
	@head -c 20000 eco/views/mcr_slow.lib > $(ECO_DIR)/altered/cut.lib
	@if python3 -B scripts/liberty_diff.py views/mcr_slow.lib $(ECO_DIR)/altered/cut.lib; then \
	  echo "views-diff-fails: the comparison did not fail on a cut model"; exit 1; fi; \
	  echo "views-diff-fails: the comparison fails on a cut model, as it must"

# Views and sign-off of release 1.1
# The targets of release 1.0's flow, run on the ECO's layout: its views, hand-off figures, floorplan and scan
# targets, scan shift, four-state reset and idle power, and the sign-off command with the ECO's configuration.
ECO_SIGNOFF_CONFIG = signoff/mcr_eco.toml
ECO_BENCH_OVERRIDES = TB_RTL_LIST=$(ECO_RTL_LIST) TB_SOURCE_DIR=$(ECO_SRC)/tb
ECO_SIGNOFF_OUT = build/signoff/mcr_eco
ECO_OVERRIDES = VIEW_FLOW_DIR=$(ECO_FLOW_DIR) FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_NETLIST) \
  FINAL_SPEF=$(ECO_FINAL_SPEF) FINAL_GDS=$(ECO_GDS) VIEWS_CHECK_DIR=$(ECO_DIR)/views-check \
  VIEWS_SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json VIEWS_COMMIT_DIR=eco/views PLACED_DEF=$(ECO_FINAL_DEF) \
  FEEDS_DEF=$(ECO_FINAL_DEF) CHECKS_DIR=$(ECO_DIR)/checks $(ECO_BENCH_OVERRIDES)
ECO_OWN_CHECKS = eco-check layout-views handoff-figures flow-check "scan-shift SCAN_NETLIST=$(ECO_FINAL_NETLIST)" \
  "reset-x RESET_NETLISTS='$(ECO_SYNTH_NETLIST) $(ECO_FINAL_NETLIST)'" idle-power

.PHONY: views-1.1 views-commit-eco signoff-1.1
views-1.1: $(ECO_GDS) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF)
	$(MAKE) --no-print-directory layout-views $(ECO_OVERRIDES)

views-commit-eco: $(ECO_GDS) $(ECO_FINAL_DEF) $(ECO_FINAL_SPEF)
	$(MAKE) --no-print-directory views-commit $(ECO_OVERRIDES)

signoff-1.1: $(ECO_GDS) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF) $(ECO_SYNTH_NETLIST) $(ECO_SOURCES)
	@mkdir -p $(ECO_FLOW_DIR)/reports
	$(MAKE) --no-print-directory $(ECO_OVERRIDES) $(addprefix $(ECO_FLOW_DIR)/views/,mcr.lef mcr_slow.lib mcr_fast.lib)
	@failed=""; \
	$(MAKE) --no-print-directory eco-frozen-check || failed="$$failed eco-frozen-check"; \
	$(MAKE) --no-print-directory feeds-check $(ECO_OVERRIDES) || failed="$$failed feeds-check"; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || failed="$$failed sign-off"; \
	for check in $(ECO_OWN_CHECKS); do \
	  eval $(MAKE) --no-print-directory $(ECO_OVERRIDES) $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off command and every own check passed"

# The [frozen] table of the ECO's configuration, generated from the ECO check and committed with the layout it
# describes; eco-frozen-check fails when the committed table no longer matches the layout
ECO_FROZEN = signoff/mcr_eco.frozen.toml
ECO_FROZEN_COMMAND = python3 -B scripts/eco_frozen.py $(ECO_DIR)/changes.txt --start $(RELEASE_DEF)

.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_DIR)/changes.txt
	$(ECO_FROZEN_COMMAND) --out $(ECO_FROZEN)

eco-frozen-check: $(ECO_DIR)/changes.txt
	@$(ECO_FROZEN_COMMAND) --out $(ECO_DIR)/frozen.toml > /dev/null
	@if cmp -s $(ECO_DIR)/frozen.toml $(ECO_FROZEN); then echo "eco frozen: $(ECO_FROZEN) matches the layout"; \
	else echo "FAIL eco frozen: $(ECO_FROZEN) differs from the layout's changes (make eco-frozen)"; exit 1; fi

# Continuous integration of the ECO's function: the sign-off command's checks of design, bench, coverage and
# mutants with the ECO's configuration on the patched RTL, the directed case on both releases and the arbiter
# proof, so the patch cannot go stale
.PHONY: ci-eco-function ci-eco
ci-eco-function: $(ECO_SOURCES)
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/eco_function -j 8

ci-eco: ci-eco-function bench-case bench-case-fails arbiter-bound

# The cells that release 1.1 added, by threshold voltage, and the logic that its SLVT cells sit in, for the
# README's record of what the patch cost (scripts/eco_added_cells.py)
.PHONY: eco-added-cells
eco-added-cells: $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(RELEASE_DEF)
	python3 -B scripts/eco_added_cells.py --start $(RELEASE_DEF) --final $(ECO_FINAL_DEF) --netlist $(ECO_FINAL_NETLIST) \
	  --lef-dir $(FIGURES_LEF_DIR)
