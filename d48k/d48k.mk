# The 48 KB derivative of mcr (mcr-48k): release 1.2's RTL and function with 12 banks, 384 cells of eight flits,
# in its own outline, as a new implementation. d48k/rtl.patch sets the top's bank count to 12 in a copy of release
# 1.2's RTL under build/d48k/src, which the derivative's synthesis, layout, benches and sign-off read. Its layout
# settings (flow/d48k.tcl) are read over the release's, and its build and sign-off folders are its own.

D48K_DIR = build/d48k
D48K_SRC = $(D48K_DIR)/src
D48K_PATCH = d48k/rtl.patch
D48K_RTL_LIST = $(D48K_SRC)/rtl/mcr.f
D48K_SOURCES = $(D48K_SRC)/done
D48K_SETTINGS = flow/d48k.tcl
D48K_CONFIG = signoff/mcr_48k.toml
D48K_SIGNOFF_OUT = build/signoff/mcr_48k
D48K_FLOW_DIR = $(D48K_DIR)/flow
D48K_FEEDS = signoff/mcr_48k.feeds.toml
D48K_SHIFT_SDC = constraints/shift_48k.sdc

.PHONY: d48k-src

d48k-src: $(D48K_SOURCES)

$(D48K_SRC).inputs: content_check $(ECO_SOURCES)
	$(call content_stamp,$(ECO_RTL_LIST) $(wildcard $(ECO_SRC)/rtl/*.v) $(D48K_PATCH),patch -p1)

# A copy of release 1.2's RTL with the patch applied; its file list names its own files, from the project's root
$(D48K_SOURCES): $(D48K_SRC).inputs
	rm -rf $(D48K_SRC) && mkdir -p $(D48K_SRC)
	cp -r $(ECO_SRC)/rtl $(D48K_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(D48K_SRC) < $(D48K_PATCH) > $(D48K_DIR)/patch.log 2>&1 || { cat $(D48K_DIR)/patch.log; exit 1; }
	sed -e 's@^rtl/@$(D48K_SRC)/rtl/@' $(RTL_LIST) > $(D48K_RTL_LIST)
	@grep -q '^  parameter BANKS = 12$$' $(D48K_SRC)/rtl/mcr.v || { echo "d48k-src: the copy's top does not default to 12 banks"; exit 1; }
	@touch $@

# The release's make targets on the derivative's files
D48K_FILES = RTL_LIST=$(D48K_RTL_LIST) SYNTH_DIR=$(D48K_DIR)/synth FLOW_DIR=$(D48K_FLOW_DIR) SHIFT_SDC=$(D48K_SHIFT_SDC) \
  FLOW_SETTINGS="$(FLOW_SETTINGS) $(D48K_SETTINGS) flow/scan_enable_tree.tcl d48k/views/mcr.lef" \
  FLOW_EXTRA_ENVIRONMENT=FLOW_GRADE_SETTINGS=$(abspath $(D48K_SETTINGS)) FLOW_CHECK_SETTINGS=$(D48K_SETTINGS) \
  EQUIV_DIR=$(D48K_DIR)/equiv CHECKS_DIR=$(D48K_DIR)/checks TB_DIR=$(D48K_DIR)/tb TB_RTL_LIST=$(D48K_RTL_LIST) \
  TB_FILES="$(ECO_TB_FILES)" SIGNOFF_CONFIG=$(D48K_CONFIG) FEEDS_FILE=$(D48K_FEEDS) DESIGN_JSON=d48k/design.json
D48K_MAKE = $(MAKE) --no-print-directory $(D48K_FILES)

.PHONY: synth-48k place-48k flow-48k equiv-48k early-48k bench-48k

synth-48k: d48k-src
	@$(D48K_MAKE) synth
place-48k: d48k-src
	@$(D48K_MAKE) place_detail
flow-48k: d48k-src
	@$(D48K_MAKE) gds
equiv-48k: d48k-src
	@$(D48K_MAKE) equiv equiv-placed
early-48k: d48k-src
	@$(D48K_MAKE) early

# The locked bench of release 1.2, unchanged, on the derivative's RTL
bench-48k: d48k-src eco-src
	@$(D48K_MAKE) bench

# Floorplan and scan targets on the derivative's placed design, with its own settings read over the release's
.PHONY: flow-check-48k flow-check-48k-fails
flow-check-48k: d48k-src
	@$(D48K_MAKE) flow-check
flow-check-48k-fails: d48k-src
	@$(D48K_MAKE) flow-check-fails

# IR-drop feed points under the tile's bumps, from the derivative's own supply pins: feeds-48k writes them into its
# sign-off configuration, feeds-check-48k holds the committed list to the layout
.PHONY: feeds-48k feeds-check-48k
feeds-48k: d48k-src
	@$(D48K_MAKE) feeds FEEDS_DEF=$(D48K_FLOW_DIR)/$(if $(wildcard $(D48K_FLOW_DIR)/final.def),final,place_detail).def
feeds-check-48k: d48k-src
	@$(D48K_MAKE) feeds-check FEEDS_DEF=$(D48K_FLOW_DIR)/$(if $(wildcard $(D48K_FLOW_DIR)/final.def),final,place_detail).def

# Sign-off of the derivative
# The whole layout to GDS, the feed-point check, the sign-off command with the derivative's configuration, and the
# own checks on its routed netlist: clock insertion and skew at both corners, hold-buffer and SLVT shares, floorplan
# and scan targets on the final DEF, scan shift, four-state reset and idle power, and the reserve monitor's failing
# case (reserve-bound-fails, about two minutes with its bench built, so it runs here and not in CI). All run even when
# one fails, and the target fails if any does.
D48K_FINAL_DEF = $(D48K_FLOW_DIR)/final.def
D48K_FINAL_NETLIST = $(D48K_FLOW_DIR)/final.v
D48K_OWN_CHECKS = handoff-figures "flow-check PLACED_DEF=$(D48K_FINAL_DEF)" "scan-shift SCAN_NETLIST=$(D48K_FINAL_NETLIST)" \
  "reset-x RESET_NETLISTS='$(D48K_DIR)/synth/mcr.v $(D48K_FINAL_NETLIST)'" idle-power shift-crossings-48k

# $(call d48k_own_checks,FAILED) runs feeds-check and each own check, and adds the name of each that fails to the
# shell variable FAILED
define d48k_own_checks
$(D48K_MAKE) feeds-check FEEDS_DEF=$(D48K_FINAL_DEF) || $(1)="$$$(1) feeds-check"; \
$(MAKE) --no-print-directory reserve-bound-fails || $(1)="$$$(1) reserve-bound-fails"; \
for check in $(D48K_OWN_CHECKS); do \
  eval "set -- $$check"; \
  $(D48K_MAKE) "$$@" || $(1)="$$$(1) $$1"; \
done
endef

.PHONY: signoff-48k own-checks-48k
signoff-48k: d48k-src eco-src
	@$(D48K_MAKE) gds
	@failed=""; \
	signoff run $(D48K_CONFIG) $(SIGNOFF_FLAGS) --out $(D48K_SIGNOFF_OUT) || failed="$$failed sign-off"; \
	$(call signoff_not_passed,$(D48K_SIGNOFF_OUT)) && ! echo "$$failed" | grep -q sign-off && failed="$$failed sign-off-not-PASS"; \
	$(call d48k_own_checks,failed); \
	if [ -n "$$failed" ]; then echo "signoff-48k: failed:$$failed"; exit 1; fi; \
	echo "signoff-48k: the sign-off command and every own check passed"

own-checks-48k: d48k-src eco-src
	@$(D48K_MAKE) gds
	@failed=""; \
	$(call d48k_own_checks,failed); \
	if [ -n "$$failed" ]; then echo "own-checks-48k: failed:$$failed"; exit 1; fi; \
	echo "own-checks-48k: every own check passed"

# Continuous integration of the derivative: the sign-off command's design and bench checks on its RTL with the locked
# bench at 12 banks, and the early sign-off of the constraints on its synthesized netlist. Its coverage and mutant
# draw take about five minutes and run with the sign-off, outside CI.
D48K_CI_CHECKS = design,bench
.PHONY: ci-48k ci-48k-function
ci-48k-function: d48k-src eco-src
	@$(MAKE) --no-print-directory design-files RTL_LIST=$(D48K_RTL_LIST) DESIGN_JSON=d48k/design.json
	signoff run $(D48K_CONFIG) --only $(D48K_CI_CHECKS) --out build/signoff/d48k_ci -j 8

ci-48k: ci-48k-function
	@$(D48K_MAKE) early PLACED_DEF=

# Pictures of a stage of the derivative's layout (FLOW_PICTURE_STAGE, FLOW_PICTURE_NETS as for the release)
.PHONY: picture-48k congestion-picture-48k
picture-48k: d48k-src
	@$(D48K_MAKE) flow-picture
congestion-picture-48k: d48k-src
	@$(D48K_MAKE) flow-congestion-picture

# Census of the long paths on the derivative's placed and routed layouts, by class of start and end
# (scripts/path_census.py), at its own period and constraints
.PHONY: census-48k census-48k-routed
census-48k census-48k-routed: private THREADS = $(FLOW_THREADS)
census-48k census-48k-routed: GRADE_SDC = $(SYNTH_SDC)
census-48k census-48k-routed: CENSUS_PERIOD_PS = 941
census-48k: place-48k
	$(call census_run,$(D48K_FLOW_DIR),$(D48K_DIR)/census,place_detail)
census-48k-routed: flow-48k
	$(call census_run,$(D48K_FLOW_DIR),$(D48K_DIR)/census-routed,final,$(D48K_FLOW_DIR)/final.spef)

# The shift mode's exception on the functional crossings, listed by the timer on the derivative's routed layout as
# for the grade (grade/grade.mk): it must name exactly the crossing endpoints and no chain link, and the altered
# copies must fail
.PHONY: shift-crossings-48k shift-crossings-48k-fails
shift-crossings-48k shift-crossings-48k-fails: GRADE_FLOW_DIR = $(D48K_FLOW_DIR)
shift-crossings-48k shift-crossings-48k-fails: GRADE_SDC = $(SYNTH_SDC)
shift-crossings-48k shift-crossings-48k-fails: GRADE_SHIFT_SDC = $(D48K_SHIFT_SDC)
shift-crossings-48k shift-crossings-48k-fails: GRADE_SETTINGS = $(D48K_SETTINGS)
shift-crossings-48k shift-crossings-48k-fails: SHIFT_CROSSINGS_DIR = $(D48K_DIR)/shift_crossings
shift-crossings-48k: shift-crossings-1200
shift-crossings-48k-fails: shift-crossings-1200-fails

# The read crossbar's farthest pairs, bank 11 to branches 0 and 4, in full on the routed layout. The bits named in
# d48k/crossbar_paths.txt are those with the least slack from bank 11 to each branch in run 35.
.PHONY: crossbar-48k
crossbar-48k: private THREADS = $(FLOW_THREADS)
crossbar-48k: GRADE_SDC = $(SYNTH_SDC)
crossbar-48k: flow-48k
	@mkdir -p $(D48K_DIR)/crossbar && cp d48k/crossbar_paths.txt $(D48K_DIR)/crossbar/paths.txt
	$(call census_session,$(D48K_FLOW_DIR),final,$(D48K_FLOW_DIR)/final.spef) \
	  CENSUS_WORST=$(abspath $(D48K_DIR))/crossbar/paths.txt taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) scripts/path_census.tcl \
	  > $(D48K_DIR)/crossbar/report.log 2>&1 || { tail -20 $(D48K_DIR)/crossbar/report.log; exit 1; }
	@grep -E '^# class|slack \(' $(D48K_DIR)/crossbar/paths.txt.rpt

# Hand-off views of the derivative, built from its final database as make views-1200 builds the grade's, with the
# same view check against the derivative's sign-off report. The layout must be up to date: views-48k runs the
# release's gds and layout-views targets on the derivative's files, so a changed input would rebuild the layout
# first. views-check-48k-fails runs the view check's altered copies on the derivative's views and must see each fail.
# views-commit-48k copies the LEF and Liberty models to d48k/views.
D48K_VIEW_OVERRIDES = VIEWS_CHECK_DIR=$(D48K_DIR)/views-check VIEWS_SIGNOFF_REPORT=$(D48K_SIGNOFF_OUT)/report.json \
  VIEWS_COMMIT_DIR=d48k/views

.PHONY: views-48k views-check-48k-fails views-commit-48k views-diff-48k
views-48k: d48k-src
	@$(D48K_MAKE) gds
	@$(D48K_MAKE) layout-views $(D48K_VIEW_OVERRIDES)

views-check-48k-fails: d48k-src
	@$(D48K_MAKE) views-check-fails $(D48K_VIEW_OVERRIDES)

views-commit-48k: d48k-src
	@$(D48K_MAKE) views-commit $(D48K_VIEW_OVERRIDES)

# The derivative's committed views against release 1.2's: the LEF's outline and pins (the whole line difference is
# left in build/d48k/lef.diff, since the outline differs), then each Liberty model arc by arc at one point
# (scripts/liberty_diff.py)
views-diff-48k:
	@mkdir -p $(D48K_DIR)
	@diff eco2/views/mcr.lef d48k/views/mcr.lef > $(D48K_DIR)/lef.diff; status=$$?; \
	if [ $$status -eq 0 ]; then echo "views-diff-48k: the LEF is identical to release 1.2's"; \
	elif [ $$status -eq 1 ]; then \
	  echo "views-diff-48k: the LEF differs from release 1.2's in $$(grep -c '^[<>]' $(D48K_DIR)/lef.diff) lines ($(D48K_DIR)/lef.diff)"; \
	  for lef in eco2/views/mcr.lef d48k/views/mcr.lef; do \
	    echo "  $$lef: $$(grep -m 1 -E '^ *SIZE ' $$lef | sed -e 's/^ *//' -e 's/ *;$$//'), $$(grep -c -E '^ *PIN ' $$lef) pins"; \
	  done; \
	  pins() { grep -E '^ *PIN ' $$1 | sed -e 's/^ *PIN *//' | sort; }; \
	  only=$$(comm -3 <(pins eco2/views/mcr.lef) <(pins d48k/views/mcr.lef) | wc -l); \
	  echo "  pins in one LEF only: $$only"; \
	else exit 1; fi
	@for corner in slow fast; do python3 -B scripts/liberty_diff.py eco2/views/mcr_$$corner.lib d48k/views/mcr_$$corner.lib || exit 1; done

# The port arcs of the integration notes from the same committed models (scripts/port_arcs.py): each row's worst
# setup arc or latest output at both corners, then each branch's credit setup and latest output and the resets' arcs
.PHONY: port-arcs-48k
port-arcs-48k:
	@python3 -B scripts/port_arcs.py eco2/views d48k/views --names "Release 1.2" "Derivative"

# The derivative's signal pins against release 1.2's, edge by edge, from the two routed DEFs as they stand in the
# build folder (scripts/pin_table.py): each group's span or offset along its edge in each product, in the tables of
# the integration notes. It reads the DEFs without making them, so that it never starts a layout; make eco2-flow and
# make flow-48k build them.
D48K_PIN_TABLE = $(D48K_DIR)/pins.rst
.PHONY: pins-48k
pins-48k:
	@for def in $(ECO2_FINAL_DEF) $(D48K_FINAL_DEF); do \
	  [ -s $$def ] || { echo "pins-48k: no $$def; make eco2-flow and make flow-48k build the routed DEFs"; exit 1; }; \
	done
	@mkdir -p $(D48K_DIR)
	@python3 -B scripts/pin_table.py $(ECO2_FINAL_DEF) $(D48K_FINAL_DEF) --names "Release 1.2" "Derivative" > $(D48K_PIN_TABLE); \
	  status=$$?; cat $(D48K_PIN_TABLE); exit $$status
