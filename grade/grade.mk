# The 1.2 GHz grade of mcr: its RTL in grade/rtl, its own synthesis, layout and sign-off in build/g1200, with the
# release's scripts and the grade's constraints and settings. The census times release 1.2's RTL at the grade's
# period with the released floorplan and settings.

GRADE_DIR = build/g1200
GRADE_RTL_LIST = grade/rtl/mcr.f
GRADE_RTL_FILES = $(shell sed -e 's@//.*@@' $(GRADE_RTL_LIST))
GRADE_SDC = constraints/func_1200.sdc
GRADE_SHIFT_SDC = constraints/shift_1200.sdc
GRADE_PERIOD_NS = 0.833
GRADE_SETTINGS = flow/grade_1200.tcl
GRADE_PIN_TEMPLATE = eco2/views/mcr.lef
GRADE_CONFIG = signoff/mcr_1200.toml
GRADE_SIGNOFF_OUT = build/signoff/mcr_1200
GRADE_FLOW_DIR = $(GRADE_DIR)/flow

# The release's make targets on the grade's files
GRADE_FILES = RTL_LIST=$(GRADE_RTL_LIST) SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) FLOW_DIR=$(GRADE_FLOW_DIR) \
  FLOW_SETTINGS="$(FLOW_SETTINGS) $(GRADE_SETTINGS) flow/scan_enable_tree.tcl $(GRADE_PIN_TEMPLATE)" \
  FLOW_EXTRA_ENVIRONMENT=FLOW_GRADE_SETTINGS=$(abspath $(GRADE_SETTINGS)) EQUIV_DIR=$(GRADE_DIR)/equiv \
  CHECKS_DIR=$(GRADE_DIR)/checks TB_DIR=$(GRADE_DIR)/tb TB_RTL_LIST=$(GRADE_RTL_LIST) TB_FILES="$(ECO_TB_FILES)" \
  TB_PERIOD_NS=$(GRADE_PERIOD_NS) SIGNOFF_CONFIG=$(GRADE_CONFIG)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_FILES)

.PHONY: synth-1200 place-1200 flow-1200 bench-1200 case-1200 arbiter-bound-1200 equiv-1200 rtl-diff-1200 \
  census-1200 census-1200-grade census-1200-routed census-1200-fails signoff-1200 own-checks-1200 early-1200 ci-1200

synth-1200:
	@$(GRADE_MAKE) synth
place-1200:
	@$(GRADE_MAKE) place_detail
flow-1200:
	@$(GRADE_MAKE) gds
equiv-1200:
	@$(GRADE_MAKE) equiv equiv-placed
early-1200:
	@$(GRADE_MAKE) early

# The locked bench of release 1.2, unchanged, on the grade's RTL at its period
bench-1200: eco-src
	@$(GRADE_MAKE) bench

# The directed case of three readers on one bank
$(GRADE_DIR)/case/$(CASE_TOP): $(ECO_SOURCES) $(GRADE_RTL_LIST) $(GRADE_RTL_FILES) tests/cases/$(CASE_TOP).sv
	$(call case_build,$(GRADE_RTL_LIST))

case-1200: $(GRADE_DIR)/case/$(CASE_TOP) $(CASE_DATA)
	@$< $(CASE_DATA:%=+case=%) +period_ns=$(GRADE_PERIOD_NS) > $(GRADE_DIR)/case.log 2>&1; true
	@grep -v '^- ' $(GRADE_DIR)/case.log
	@[ "$$(grep -v '^- ' $(GRADE_DIR)/case.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(GRADE_DIR)/case.log

# The bound on a read's wait, proved again on the grade's arbiter and branch
arbiter-bound-1200:
	@$(MAKE) --no-print-directory arbiter-bound ARBITER_RTL=grade/rtl ARBITER_DIR=$(GRADE_DIR)/arbiter_bound

# The grade's RTL against release 1.2's, unit by unit: lines added and removed, then the whole difference
rtl-diff-1200: eco-src
	@for file in $(notdir $(GRADE_RTL_FILES)); do \
	  counts=$$(diff $(ECO_SRC)/rtl/$$file grade/rtl/$$file | grep -c '^>'; ) ; \
	  removed=$$(diff $(ECO_SRC)/rtl/$$file grade/rtl/$$file | grep -c '^<'; ); \
	  if [ "$$counts" = 0 ] && [ "$$removed" = 0 ]; then echo "$$file: unchanged"; \
	  else echo "$$file: $$counts lines added, $$removed removed"; fi; \
	done
	@diff -u -r -x mcr.f $(ECO_SRC)/rtl grade/rtl > $(GRADE_DIR)/rtl.diff; test $$? -le 1
	@echo "rtl-diff-1200: the whole difference is in $(GRADE_DIR)/rtl.diff"

# Census of the long paths
# Every endpoint's worst setup path at the slow corner, at placement with ideal clocks, grouped into classes of
# where it starts and ends (scripts/path_census.py). census-1200 places release 1.2's RTL at 833 ps with the
# released floorplan and settings, census-1200-grade the grade's own RTL with its settings.
CENSUS_DIR = $(GRADE_DIR)/census
CENSUS_PERIOD_PS = 833
# $(call census_run,FLOW_DIR,OUT,STAGE,SPEF): the census, its classes, and the worst path of each class in full
define census_run
@mkdir -p $(2)
$(call census_session,$(1),$(3),$(4)) CENSUS_OUT=$(abspath $(2))/census.tsv taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) scripts/path_census.tcl > $(2)/census.log 2>&1 || { tail -20 $(2)/census.log; exit 1; }
python3 -B scripts/path_census.py $(2)/census.tsv --period-ps $(CENSUS_PERIOD_PS) $(CENSUS_OPTIONS) --worst $(2)/worst.txt > $(2)/classes.txt
$(call census_session,$(1),$(3),$(4)) CENSUS_WORST=$(abspath $(2))/worst.txt taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) scripts/path_census.tcl > $(2)/worst.log 2>&1 || { tail -20 $(2)/worst.log; exit 1; }
@cat $(2)/classes.txt
@echo "census: classes in $(2)/classes.txt, the worst path of each in $(2)/worst.txt.rpt"
endef
census_session = FLOW_SDC=$(abspath $(GRADE_SDC)) FLOW_BUILD=$(abspath $(1)) CENSUS_STAGE=$(2) $(if $(3),CENSUS_SPEF=$(abspath $(3)))

census-1200: private THREADS = $(FLOW_THREADS)
census-1200: eco-src
	@$(MAKE) --no-print-directory place_detail RTL_LIST=$(ECO_RTL_LIST) SYNTH_DIR=$(CENSUS_DIR)/synth SYNTH_SDC=$(GRADE_SDC) \
	  FLOW_DIR=$(CENSUS_DIR)/flow
	@grep -h 'FLOW-040' $(CENSUS_DIR)/synth/synth.log
	$(call census_run,$(CENSUS_DIR)/flow,$(CENSUS_DIR),place_detail)

census-1200-grade: private THREADS = $(FLOW_THREADS)
census-1200-grade: place-1200
	@grep -h 'FLOW-040' $(GRADE_DIR)/synth/synth.log
	$(call census_run,$(GRADE_FLOW_DIR),$(GRADE_DIR)/census-grade,place_detail)

# The same classes on the grade's routed layout, with extracted parasitics and propagated clocks
census-1200-routed: private THREADS = $(FLOW_THREADS)
census-1200-routed: flow-1200
	$(call census_run,$(GRADE_FLOW_DIR),$(GRADE_DIR)/census-routed,final,$(GRADE_FLOW_DIR)/final.spef)

# The class report stops on a census line it can't read
census-1200-fails: $(CENSUS_DIR)/census.tsv
	@sed -e '2s/^[-0-9.]*\t/x\t/' $< > $(CENSUS_DIR)/broken.tsv
	@python3 -B scripts/path_census.py $(CENSUS_DIR)/broken.tsv --period-ps $(CENSUS_PERIOD_PS) > $(CENSUS_DIR)/broken.out 2>&1; \
	  status=$$?; cat $(CENSUS_DIR)/broken.out; \
	  if [ $$status -eq 0 ] || ! grep -q "is no number" $(CENSUS_DIR)/broken.out; then \
	    echo "census-1200-fails: the class report did not stop on a slack of 'x' (exit $$status)"; exit 1; fi
	@echo "census-1200-fails: the class report stops on a broken line, as it must"

# The shift mode's exception on the functional crossings, listed by the timer on the grade's routed layout
# (scripts/shift_crossings.tcl): it must name exactly the crossing endpoints and no chain link.
# shift-crossings-1200-fails runs it on two altered copies of the constraints, one naming a chain link and one
# leaving the counters out, and must see both fail.
SHIFT_CROSSINGS_DIR = $(GRADE_DIR)/shift_crossings
RELEASE_SHIFT_SDC = constraints/shift.sdc
# $(call shift_crossings,SDC,OUT)
shift_crossings = FLOW_BUILD=$(abspath $(GRADE_FLOW_DIR)) FLOW_SDC=$(abspath $(GRADE_SDC)) FLOW_SHIFT_SDC=$(abspath $(1)) \
  FLOW_GRADE_SETTINGS=$(abspath $(GRADE_SETTINGS)) CROSS_BASE_SDC=$(abspath $(RELEASE_SHIFT_SDC)) CROSS_SDC=$(abspath $(1)) \
  CROSS_OUT=$(abspath $(2)) taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) scripts/shift_crossings.tcl > $(2).log 2>&1

.PHONY: shift-crossings-1200 shift-crossings-1200-fails
shift-crossings-1200: private THREADS = 4
shift-crossings-1200:
	@mkdir -p $(SHIFT_CROSSINGS_DIR)
	@$(call shift_crossings,$(GRADE_SHIFT_SDC),$(SHIFT_CROSSINGS_DIR)/listing.txt); status=$$?; \
	  grep -v '^[a-z]*->[a-z]* u_' $(SHIFT_CROSSINGS_DIR)/listing.txt 2>/dev/null || tail -5 $(SHIFT_CROSSINGS_DIR)/listing.txt.log; \
	  echo "shift-crossings-1200: listing in $(SHIFT_CROSSINGS_DIR)/listing.txt"; exit $$status

shift-crossings-1200-fails: private THREADS = 4
shift-crossings-1200-fails:
	@mkdir -p $(SHIFT_CROSSINGS_DIR)/altered
	@sed -e 's@^    u_config.u_cdc.fabric_read_data_q\*/D@&\n    u_config.u_cdc.fabric_read_data_q*/SI@' $(GRADE_SHIFT_SDC) > $(SHIFT_CROSSINGS_DIR)/altered/chain_link.sdc
	@sed -e '/g_counter\*\.count\*\/D/d' $(GRADE_SHIFT_SDC) > $(SHIFT_CROSSINGS_DIR)/altered/no_counters.sdc
	@for name in chain_link no_counters; do \
	  if cmp -s $(GRADE_SHIFT_SDC) $(SHIFT_CROSSINGS_DIR)/altered/$$name.sdc; then \
	    echo "shift-crossings-1200-fails: $$name.sdc was not altered"; exit 1; fi; \
	  $(call shift_crossings,$(SHIFT_CROSSINGS_DIR)/altered/$$name.sdc,$(SHIFT_CROSSINGS_DIR)/altered/$$name.txt); \
	  status=$$?; grep -m 2 '^FAULT' $(SHIFT_CROSSINGS_DIR)/altered/$$name.txt; \
	  if [ $$status -eq 0 ] || ! grep -q '^shift-crossings: FAIL' $(SHIFT_CROSSINGS_DIR)/altered/$$name.txt; then \
	    echo "shift-crossings-1200-fails: the listing did not fail on $$name.sdc (exit $$status)"; exit 1; fi; \
	  echo "shift-crossings-1200-fails: the listing fails on $$name.sdc, as it must"; \
	done

# Hand-off views of the grade, built from its final database as make views builds release 1.2's, with the view
# check against the grade's sign-off report. views-commit-1200 copies the LEF and Liberty models to grade/views.
GRADE_VIEW_OVERRIDES = VIEWS_CHECK_DIR=$(GRADE_DIR)/views-check VIEWS_SIGNOFF_REPORT=$(GRADE_SIGNOFF_OUT)/report.json \
  VIEWS_COMMIT_DIR=grade/views

.PHONY: views-1200 views-commit-1200 views-diff-1200
views-1200: eco-src
	@$(GRADE_MAKE) gds
	@$(GRADE_MAKE) layout-views $(GRADE_VIEW_OVERRIDES)

views-commit-1200:
	@$(GRADE_MAKE) views-commit $(GRADE_VIEW_OVERRIDES)

# The grade's committed views against release 1.2's: the LEF line by line, then each Liberty model arc by arc at
# one point (scripts/liberty_diff.py)
views-diff-1200:
	@mkdir -p $(GRADE_DIR)
	@diff eco2/views/mcr.lef grade/views/mcr.lef > $(GRADE_DIR)/lef.diff; status=$$?; \
	if [ $$status -eq 0 ]; then echo "views-diff-1200: the LEF is identical to release 1.2's"; \
	elif [ $$status -eq 1 ]; then echo "views-diff-1200: the LEF differs from release 1.2's in $$(grep -c '^[<>]' $(GRADE_DIR)/lef.diff) lines:"; \
	  cat $(GRADE_DIR)/lef.diff; \
	else exit 1; fi
	@for corner in slow fast; do python3 -B scripts/liberty_diff.py eco2/views/mcr_$$corner.lib grade/views/mcr_$$corner.lib || exit 1; done

# Sign-off of the grade
# The whole layout to GDS, the feed-point check, the sign-off command with the grade's configuration, and the own
# checks on the grade's routed netlist: clock insertion and skew at both corners, hold-buffer and SLVT shares,
# floorplan and scan targets on the final DEF, scan shift, four-state reset and idle power. All run even when one
# fails, and the target fails if any does.
GRADE_FINAL_DEF = $(GRADE_FLOW_DIR)/final.def
GRADE_FINAL_NETLIST = $(GRADE_FLOW_DIR)/final.v
GRADE_OWN_CHECKS = handoff-figures "flow-check PLACED_DEF=$(GRADE_FINAL_DEF)" "scan-shift SCAN_NETLIST=$(GRADE_FINAL_NETLIST)" \
  "reset-x RESET_NETLISTS='$(GRADE_DIR)/synth/mcr.v $(GRADE_FINAL_NETLIST)'" idle-power shift-crossings-1200
GRADE_SIGNOFF_FLAGS ?=

# $(call grade_own_checks,FAILED) runs feeds-check and each own check, and adds the name of each that fails to the
# shell variable FAILED. A check's arguments are split as the shell would, so that quoted values stay whole.
define grade_own_checks
$(GRADE_MAKE) feeds-check FEEDS_DEF=$(GRADE_FINAL_DEF) || $(1)="$$$(1) feeds-check"; \
for check in $(GRADE_OWN_CHECKS); do \
  eval "set -- $$check"; \
  $(GRADE_MAKE) "$$@" || $(1)="$$$(1) $$1"; \
done
endef

signoff-1200: eco-src
	@$(GRADE_MAKE) gds
	@failed=""; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) $(GRADE_SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT) || failed="$$failed sign-off"; \
	$(call signoff_not_passed,$(GRADE_SIGNOFF_OUT)) && ! echo "$$failed" | grep -q sign-off && failed="$$failed sign-off-not-PASS"; \
	$(call grade_own_checks,failed); \
	if [ -n "$$failed" ]; then echo "signoff-1200: failed:$$failed"; exit 1; fi; \
	echo "signoff-1200: the sign-off command and every own check passed"

# The own checks alone, on the grade's present layout
own-checks-1200: eco-src
	@$(GRADE_MAKE) gds
	@failed=""; \
	$(call grade_own_checks,failed); \
	if [ -n "$$failed" ]; then echo "own-checks-1200: failed:$$failed"; exit 1; fi; \
	echo "own-checks-1200: every own check passed"

# Continuous integration of the grade: the sign-off command's function checks on the grade's RTL with the locked
# bench at 833 ps, the directed case and the bound on a read's wait
.PHONY: ci-1200-function
ci-1200-function: eco-src
	@$(MAKE) --no-print-directory design-files RTL_LIST=$(GRADE_RTL_LIST) DESIGN_JSON=grade/design.json
	signoff run $(GRADE_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/grade_function -j 8

ci-1200: ci-1200-function case-1200 cases-1200 cases-1200-mutants arbiter-bound-1200
