# The low-power version of mcr (mcr-lp): release 1.2's function, ports, outline and pins with a leaf clock gate at
# every macro clock pin and a quiet write bus, as a new implementation. lp/rtl.patch applies to a copy of release
# 1.2's RTL under build/lp/src, which the version's synthesis, layout, benches and sign-off read. Its layout settings
# (flow/lp.tcl) are read over the release's, and its build and sign-off folders are its own.

LP_DIR = build/lp
LP_SRC = $(LP_DIR)/src
LP_PATCH = lp/rtl.patch
LP_RTL_LIST = $(LP_SRC)/rtl/mcr.f
LP_SOURCES = $(LP_SRC)/done
LP_SETTINGS = flow/lp.tcl
LP_PIN_TEMPLATE = eco2/views/mcr.lef
LP_CONFIG = signoff/mcr_lp.toml
LP_SIGNOFF_OUT = build/signoff/mcr_lp
LP_FLOW_DIR = $(LP_DIR)/flow
LP_FEEDS = signoff/mcr_lp.feeds.toml
LP_SHIFT_SDC = constraints/shift_lp.sdc
LP_GATE_BOUND = tests/gate_bound.sv

.PHONY: lp-src

lp-src: $(LP_SOURCES)

$(LP_SRC).inputs: content_check $(ECO_SOURCES)
	$(call content_stamp,$(ECO_RTL_LIST) $(wildcard $(ECO_SRC)/rtl/*.v) $(LP_PATCH),patch -p1)

# A copy of release 1.2's RTL with the patch applied; its file list names its own files, from the project's root
$(LP_SOURCES): $(LP_SRC).inputs
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(LP_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $(LP_PATCH) > $(LP_DIR)/patch.log 2>&1 || { cat $(LP_DIR)/patch.log; exit 1; }
	sed -e 's@^rtl/@$(LP_SRC)/rtl/@' $(RTL_LIST) > $(LP_RTL_LIST)
	@test $$(grep -c 'mcr_clock_gate u_' $(LP_SRC)/rtl/mcr_bank_ram.v $(LP_SRC)/rtl/mcr_desc_ram.v | awk -F: '{n += $$2} END {print n}') -eq 3 || \
	  { echo "lp-src: the copy's macro wrappers do not hold their leaf clock gates"; exit 1; }
	@touch $@

# The release's make targets on the version's files
LP_FILES = RTL_LIST=$(LP_RTL_LIST) SYNTH_DIR=$(LP_DIR)/synth FLOW_DIR=$(LP_FLOW_DIR) SHIFT_SDC=$(LP_SHIFT_SDC) \
  FLOW_SETTINGS="$(FLOW_SETTINGS) $(LP_SETTINGS) flow/scan_enable_tree.tcl $(LP_PIN_TEMPLATE)" \
  FLOW_EXTRA_ENVIRONMENT=FLOW_GRADE_SETTINGS=$(abspath $(LP_SETTINGS)) FLOW_CHECK_SETTINGS=$(LP_SETTINGS) \
  EQUIV_DIR=$(LP_DIR)/equiv CHECKS_DIR=$(LP_DIR)/checks TB_DIR=$(LP_DIR)/tb TB_RTL_LIST=$(LP_RTL_LIST) \
  TB_FILES="$(ECO_TB_FILES) $(LP_GATE_BOUND)" SIGNOFF_CONFIG=$(LP_CONFIG) FEEDS_FILE=$(LP_FEEDS) DESIGN_JSON=lp/design.json
LP_MAKE = $(MAKE) --no-print-directory $(LP_FILES)

.PHONY: synth-lp place-lp flow-lp equiv-lp early-lp bench-lp

synth-lp: lp-src
	@$(LP_MAKE) synth
place-lp: lp-src
	@$(LP_MAKE) place_detail
flow-lp: lp-src
	@$(LP_MAKE) gds
equiv-lp: lp-src
	@$(LP_MAKE) equiv equiv-placed
early-lp: lp-src
	@$(LP_MAKE) early

# The locked bench of release 1.2, unchanged, on the version's RTL, with the gating assertion bound in
bench-lp: lp-src eco-src
	@$(LP_MAKE) bench

# Floorplan and scan targets on the version's placed design, with its own settings read over the release's
.PHONY: flow-check-lp flow-check-lp-fails
flow-check-lp: lp-src
	@$(LP_MAKE) flow-check
flow-check-lp-fails: lp-src
	@$(LP_MAKE) flow-check-fails

# IR-drop feed points under the tile's bumps, from the version's own supply pins
.PHONY: feeds-lp feeds-check-lp
feeds-lp: lp-src
	@$(LP_MAKE) feeds FEEDS_DEF=$(LP_FLOW_DIR)/$(if $(wildcard $(LP_FLOW_DIR)/final.def),final,place_detail).def
feeds-check-lp: lp-src
	@$(LP_MAKE) feeds-check FEEDS_DEF=$(LP_FLOW_DIR)/$(if $(wildcard $(LP_FLOW_DIR)/final.def),final,place_detail).def

# Sign-off of the version
# The whole layout to GDS, the feed-point check, the sign-off command with the version's configuration, and the own
# checks on its routed netlist: clock insertion and skew at both corners, hold-buffer and SLVT shares, floorplan and
# scan targets on the final DEF, scan shift, four-state reset, idle power, the shift mode's crossing exception and the
# power census, and the gating assertion's failing case (gate-bound-lp-fails, about two minutes with its bench
# built, so it runs here and not in CI). All run even when one fails, and the target fails if any does. The idle-power check runs the bench
# without the gating assertion, whose closing lines would follow the bench's verdict in its logs.
LP_FINAL_DEF = $(LP_FLOW_DIR)/final.def
LP_FINAL_NETLIST = $(LP_FLOW_DIR)/final.v
LP_OWN_CHECKS = handoff-figures "flow-check PLACED_DEF=$(LP_FINAL_DEF)" "scan-shift SCAN_NETLIST=$(LP_FINAL_NETLIST)" \
  "reset-x RESET_NETLISTS='$(LP_DIR)/synth/mcr.v $(LP_FINAL_NETLIST)'" \
  "idle-power TB_FILES='$(ECO_TB_FILES)'" shift-crossings-lp

# $(call lp_own_checks,FAILED) runs feeds-check, each own check and the census, and adds the name of each that fails
# to the shell variable FAILED
define lp_own_checks
$(LP_MAKE) feeds-check FEEDS_DEF=$(LP_FINAL_DEF) || $(1)="$$$(1) feeds-check"; \
$(MAKE) --no-print-directory gate-bound-lp-fails || $(1)="$$$(1) gate-bound-lp-fails"; \
$(MAKE) --no-print-directory macro-pins-lp || $(1)="$$$(1) macro-pins-lp"; \
for check in $(LP_OWN_CHECKS); do \
  eval "set -- $$check"; \
  $(LP_MAKE) "$$@" || $(1)="$$$(1) $$1"; \
done; \
$(MAKE) --no-print-directory power-census-lp || $(1)="$$$(1) power-census-lp"
endef

.PHONY: signoff-lp own-checks-lp
signoff-lp: lp-src eco-src
	@$(LP_MAKE) gds
	@failed=""; \
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) --out $(LP_SIGNOFF_OUT) || failed="$$failed sign-off"; \
	$(call signoff_not_passed,$(LP_SIGNOFF_OUT)) && ! echo "$$failed" | grep -q sign-off && failed="$$failed sign-off-not-PASS"; \
	$(call lp_own_checks,failed); \
	if [ -n "$$failed" ]; then echo "signoff-lp: failed:$$failed"; exit 1; fi; \
	echo "signoff-lp: the sign-off command and every own check passed"

own-checks-lp: lp-src eco-src
	@$(LP_MAKE) gds
	@failed=""; \
	$(call lp_own_checks,failed); \
	if [ -n "$$failed" ]; then echo "own-checks-lp: failed:$$failed"; exit 1; fi; \
	echo "own-checks-lp: every own check passed"

# Continuous integration of the version: the sign-off command's design and bench checks on its RTL with the locked
# bench, the same bench again with the gating assertion bound into every run (the sign-off's design check refuses a
# bench that binds into the design, so the assertion stays out of design.json), and the early sign-off of the
# constraints on its synthesized netlist
LP_CI_CHECKS = design,bench
.PHONY: ci-lp ci-lp-function
ci-lp-function: lp-src eco-src
	@$(MAKE) --no-print-directory design-files RTL_LIST=$(LP_RTL_LIST) DESIGN_JSON=lp/design.json
	signoff run $(LP_CONFIG) --only $(LP_CI_CHECKS) --out build/signoff/lp_ci -j 8

ci-lp: ci-lp-function
	@$(MAKE) --no-print-directory gate-bound-lp
	@$(LP_MAKE) early PLACED_DEF=

# Pictures of a stage of the version's layout (FLOW_PICTURE_STAGE, FLOW_PICTURE_NETS as for the release)
.PHONY: picture-lp congestion-picture-lp
picture-lp: lp-src
	@$(LP_MAKE) flow-picture
congestion-picture-lp: lp-src
	@$(LP_MAKE) flow-congestion-picture

# Census of the long paths on the version's placed and routed layouts, by class of start and end
# (scripts/path_census.py), at its own period and constraints, with the leaf-gate enables and the write bus into the
# farthest bank, bank 9, as classes listed whatever their slack
.PHONY: census-lp census-lp-routed
census-lp census-lp-routed: private THREADS = $(FLOW_THREADS)
census-lp census-lp-routed: GRADE_SDC = $(SYNTH_SDC)
census-lp census-lp-routed: CENSUS_PERIOD_PS = 941
census-lp census-lp-routed: CENSUS_OPTIONS = --far-bank 9
census-lp: place-lp
	$(call census_run,$(LP_FLOW_DIR),$(LP_DIR)/census,place_detail)
census-lp-routed: flow-lp
	$(call census_run,$(LP_FLOW_DIR),$(LP_DIR)/census-routed,final,$(LP_FLOW_DIR)/final.spef)

# The shift mode's exception on the functional crossings, listed by the timer on the version's routed layout as for
# the grade (grade/grade.mk): it must name exactly the crossing endpoints and no chain link
.PHONY: shift-crossings-lp shift-crossings-lp-fails
shift-crossings-lp shift-crossings-lp-fails: GRADE_FLOW_DIR = $(LP_FLOW_DIR)
shift-crossings-lp shift-crossings-lp-fails: GRADE_SDC = $(SYNTH_SDC)
shift-crossings-lp shift-crossings-lp-fails: GRADE_SHIFT_SDC = $(LP_SHIFT_SDC)
shift-crossings-lp shift-crossings-lp-fails: GRADE_SETTINGS = $(LP_SETTINGS)
shift-crossings-lp shift-crossings-lp-fails: SHIFT_CROSSINGS_DIR = $(LP_DIR)/shift_crossings
shift-crossings-lp: shift-crossings-1200
shift-crossings-lp-fails: shift-crossings-1200-fails

# Power census of the version's sign-off power run, beside release 1.2's
.PHONY: power-census-lp
power-census-lp:
	@$(MAKE) --no-print-directory power-census POWER_CENSUS_SIGNOFF=$(LP_SIGNOFF_OUT) \
	  POWER_CENSUS_LIMITS=signoff/mcr-lp.limits.toml POWER_CENSUS_OUT=build/power_census/lp.rst

# Macro clock pins on the routed layout, one session a corner (scripts/macro_clock_pins.tcl): each pin's leaf gate,
# load, edge and arrival, and the worst hold slack into the macros' data, address and enable pins against the 10 ps
# kept for the tile. macro-pins-lp-fails gives bank 0's leaf clock net 4,000 times its capacitance in a copy of the
# parasitics, and must see the edge at that pin fail. Both read the layout as it stands and never start it, since
# the version's own checks call them from a make that names the version's RTL list, under which the sources of
# release 1.2 would be written again from the wrong list.
LP_MACRO_PINS_DIR = $(LP_DIR)/macro_pins
# $(call lp_macro_pins,CORNER,SPEF,OUT)
lp_macro_pins = FLOW_BUILD=$(abspath $(LP_FLOW_DIR)) FLOW_SDC=$(abspath $(SYNTH_SDC)) FLOW_GRADE_SETTINGS=$(abspath $(LP_SETTINGS)) \
  MACRO_CORNER=$(1) MACRO_SPEF=$(abspath $(2)) taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) scripts/macro_clock_pins.tcl > $(3) 2>&1

.PHONY: macro-pins-lp macro-pins-lp-fails
macro-pins-lp macro-pins-lp-fails: private THREADS = 4
macro-pins-lp:
	@for file in $(LP_FLOW_DIR)/final.odb $(LP_FLOW_DIR)/final.def $(LP_FLOW_DIR)/final.spef; do \
	  [ -s $$file ] || { echo "macro-pins-lp: no $$file; make flow-lp builds it"; exit 1; }; \
	done
	@mkdir -p $(LP_MACRO_PINS_DIR)
	@failed=0; \
	for corner in slow fast; do \
	  $(call lp_macro_pins,$$corner,$(LP_FLOW_DIR)/final.spef,$(LP_MACRO_PINS_DIR)/$$corner.txt) || failed=1; \
	  sed -n '/^pin /,$$p' $(LP_MACRO_PINS_DIR)/$$corner.txt | grep -E '^(macro pins|PASS|FAIL)'; \
	done; \
	[ $$failed -eq 0 ]

macro-pins-lp-fails: macro-pins-lp
	@mkdir -p $(LP_MACRO_PINS_DIR)/altered
	@net=$$(grep -m 1 -E '^ *- [^ ]+ \( bank_slice\\\[0\\\]\.u_ram\.u_macro clk \)' $(LP_FLOW_DIR)/final.def | awk '{print $$2}'); \
	  [ -n "$$net" ] || { echo "macro-pins-lp-fails: no clock net at bank 0's macro in the final DEF"; exit 1; }; \
	  python3 scripts/alter_spef.py $(LP_FLOW_DIR)/final.spef $(LP_MACRO_PINS_DIR)/altered/heavy_leaf.spef \
	    --net-pattern "^$$net$$" --factor 4000
	@$(call lp_macro_pins,slow,$(LP_MACRO_PINS_DIR)/altered/heavy_leaf.spef,$(LP_MACRO_PINS_DIR)/altered/slow.txt); status=$$?; \
	  grep -E '^FAIL' $(LP_MACRO_PINS_DIR)/altered/slow.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL macro_clock_edge: bank_slice\[0\]\.u_ram\.u_macro/clk' $(LP_MACRO_PINS_DIR)/altered/slow.txt; then \
	    echo "macro-pins-lp-fails: the check did not fail the edge at bank 0's clock pin (exit $$status)"; exit 1; fi; \
	  echo "macro-pins-lp-fails: the heavy leaf net fails the edge at bank 0's clock pin, as it must"
