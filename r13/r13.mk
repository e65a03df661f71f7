# Release 1.3 of mcr: release 1.2's function with the two port mends, as a new implementation in release 1.2's
# outline and with its pins, at 1.0625 GHz. Its RTL and benches are the patched copy that make eco-src writes
# (rtl/ with eco/rtl.patch), its layout settings (flow/r13.tcl) are read over the release's, and its build and
# sign-off folders are its own. The ECO stages of releases 1.1 and 1.2 (eco/eco.mk, eco2/eco2.mk) are not part of it.

R13_DIR = build/r13
R13_SETTINGS = flow/r13.tcl
R13_PIN_TEMPLATE = eco2/views/mcr.lef
R13_CONFIG = signoff/mcr_13.toml
R13_SIGNOFF_OUT = build/signoff/mcr_13
R13_FLOW_DIR = $(R13_DIR)/flow
R13_SHIFT_SDC = constraints/shift_13.sdc
R13_FINAL_DEF = $(R13_FLOW_DIR)/final.def
R13_FINAL_NETLIST = $(R13_FLOW_DIR)/final.v

# The release's make targets on release 1.3's files
R13_FILES = RTL_LIST=$(ECO_RTL_LIST) SYNTH_DIR=$(R13_DIR)/synth FLOW_DIR=$(R13_FLOW_DIR) SHIFT_SDC=$(R13_SHIFT_SDC) \
  FLOW_SETTINGS="$(FLOW_SETTINGS) $(R13_SETTINGS) flow/scan_enable_tree.tcl $(R13_PIN_TEMPLATE)" \
  FLOW_EXTRA_ENVIRONMENT=FLOW_GRADE_SETTINGS=$(abspath $(R13_SETTINGS)) FLOW_CHECK_SETTINGS=$(R13_SETTINGS) \
  EQUIV_DIR=$(R13_DIR)/equiv CHECKS_DIR=$(R13_DIR)/checks TB_DIR=$(R13_DIR)/tb TB_RTL_LIST=$(ECO_RTL_LIST) \
  TB_FILES="$(ECO_TB_FILES)" SIGNOFF_CONFIG=$(R13_CONFIG) DESIGN_JSON=eco/design.json
R13_VIEW_OVERRIDES = VIEWS_CHECK_DIR=$(R13_DIR)/views-check VIEWS_SIGNOFF_REPORT=$(R13_SIGNOFF_OUT)/report.json \
  VIEWS_COMMIT_DIR=r13/views
R13_MAKE = $(MAKE) --no-print-directory $(R13_FILES)

.PHONY: synth-1.3 place-1.3 flow-1.3 equiv-1.3 early-1.3 bench-1.3 flow-ci-1.3

synth-1.3: eco-src
	@$(R13_MAKE) synth
place-1.3: eco-src
	@$(R13_MAKE) place_detail
flow-1.3: eco-src
	@$(R13_MAKE) gds
equiv-1.3: eco-src
	@$(R13_MAKE) equiv equiv-placed
early-1.3: eco-src
	@$(R13_MAKE) early
bench-1.3: eco-src
	@$(R13_MAKE) bench

# CI's layout steps on release 1.3's files: the flow through detailed placement with its checks, the equivalence
# of the placed netlist, and the early sign-off on the placed DEF
flow-ci-1.3: eco-src
	@$(R13_MAKE) flow-ci
	@$(R13_MAKE) equiv-placed
	@$(R13_MAKE) early PLACED_DEF=$(R13_FLOW_DIR)/place_detail.def

# Floorplan and scan targets on the placed design, with release 1.3's settings read over the release's
.PHONY: flow-check-1.3 feeds-check-1.3
flow-check-1.3: eco-src
	@$(R13_MAKE) flow-check
feeds-check-1.3: eco-src
	@$(R13_MAKE) feeds-check FEEDS_DEF=$(R13_FLOW_DIR)/$(if $(wildcard $(R13_FLOW_DIR)/final.def),final,place_detail).def

# Pictures of a stage of the layout (FLOW_PICTURE_STAGE, FLOW_PICTURE_NETS as for the release)
.PHONY: picture-1.3 congestion-picture-1.3
picture-1.3: eco-src
	@$(R13_MAKE) flow-picture
congestion-picture-1.3: eco-src
	@$(R13_MAKE) flow-congestion-picture

# Census of the long paths on the placed and routed layouts, at release 1.3's period and constraints
.PHONY: census-1.3 census-1.3-routed
census-1.3 census-1.3-routed: private THREADS = $(FLOW_THREADS)
census-1.3 census-1.3-routed: GRADE_SDC = $(SYNTH_SDC)
census-1.3 census-1.3-routed: CENSUS_PERIOD_PS = 941
census-1.3: place-1.3
	$(call census_run,$(R13_FLOW_DIR),$(R13_DIR)/census,place_detail)
census-1.3-routed: flow-1.3
	$(call census_run,$(R13_FLOW_DIR),$(R13_DIR)/census-routed,final,$(R13_FLOW_DIR)/final.spef)

# The shift mode's exception on the functional crossings, listed by the timer on the routed layout as for the grade
.PHONY: shift-crossings-1.3 shift-crossings-1.3-fails
shift-crossings-1.3 shift-crossings-1.3-fails: GRADE_FLOW_DIR = $(R13_FLOW_DIR)
shift-crossings-1.3 shift-crossings-1.3-fails: GRADE_SDC = $(SYNTH_SDC)
shift-crossings-1.3 shift-crossings-1.3-fails: GRADE_SHIFT_SDC = $(R13_SHIFT_SDC)
shift-crossings-1.3 shift-crossings-1.3-fails: GRADE_SETTINGS = $(R13_SETTINGS)
shift-crossings-1.3 shift-crossings-1.3-fails: SHIFT_CROSSINGS_DIR = $(R13_DIR)/shift_crossings
shift-crossings-1.3: shift-crossings-1200
shift-crossings-1.3-fails: shift-crossings-1200-fails

# Hand-off views, built from the final database one corner a session, and the view check against the sign-off
# report. views-commit-1.3 copies the LEF and Liberty models to r13/views, which the sign-off compares with the build.
.PHONY: views-1.3 views-commit-1.3 views-diff-1.3
views-1.3: eco-src
	@$(R13_MAKE) gds
	@$(R13_MAKE) layout-views $(R13_VIEW_OVERRIDES)

views-commit-1.3: eco-src
	@$(R13_MAKE) views-commit $(R13_VIEW_OVERRIDES)

# The committed views against release 1.2's: the LEF line by line, then each Liberty model arc by arc at one point
views-diff-1.3:
	@mkdir -p $(R13_DIR)
	@diff eco2/views/mcr.lef r13/views/mcr.lef > $(R13_DIR)/lef.diff; status=$$?; \
	if [ $$status -eq 0 ]; then echo "views-diff-1.3: the LEF is identical to release 1.2's"; \
	elif [ $$status -eq 1 ]; then echo "views-diff-1.3: the LEF differs from release 1.2's in $$(grep -c '^[<>]' $(R13_DIR)/lef.diff) lines:"; \
	  cat $(R13_DIR)/lef.diff; exit 1; \
	else exit 1; fi
	@for corner in slow fast; do python3 -B scripts/liberty_diff.py eco2/views/mcr_$$corner.lib r13/views/mcr_$$corner.lib || exit 1; done

# Sign-off of release 1.3
# The whole layout to GDS and its views, the feed-point check, the sign-off command, which compares the built views
# with the committed ones, and the own checks on the routed netlist: the view check, clock insertion and skew at both
# corners, hold-buffer and SLVT shares, floorplan and scan targets on the final DEF, scan shift, four-state reset,
# idle power and the shift mode's crossing exception. All run even when one fails, and the target fails if any does.
R13_OWN_CHECKS = "layout-views $(R13_VIEW_OVERRIDES)" handoff-figures "flow-check PLACED_DEF=$(R13_FINAL_DEF)" \
  "scan-shift SCAN_NETLIST=$(R13_FINAL_NETLIST)" "reset-x RESET_NETLISTS='$(R13_DIR)/synth/mcr.v $(R13_FINAL_NETLIST)'" \
  idle-power shift-crossings-1.3

# $(call r13_own_checks,FAILED) runs feeds-check, the LEF's comparison with release 1.2's and each own check, and adds
# the name of each that fails to the shell variable FAILED
define r13_own_checks
$(R13_MAKE) feeds-check FEEDS_DEF=$(R13_FINAL_DEF) || $(1)="$$$(1) feeds-check"; \
$(MAKE) --no-print-directory views-diff-1.3 || $(1)="$$$(1) views-diff-1.3"; \
for check in $(R13_OWN_CHECKS); do \
  eval "set -- $$check"; \
  $(R13_MAKE) "$$@" || $(1)="$$$(1) $$1"; \
done
endef

.PHONY: signoff-1.3 own-checks-1.3
signoff-1.3: eco-src
	@$(R13_MAKE) gds
	@$(R13_MAKE) $(R13_VIEW_OVERRIDES) $(addprefix $(R13_FLOW_DIR)/views/,mcr.lef mcr_slow.lib mcr_fast.lib)
	@failed=""; \
	signoff run $(R13_CONFIG) $(SIGNOFF_FLAGS) --out $(R13_SIGNOFF_OUT) || failed="$$failed sign-off"; \
	$(call signoff_not_passed,$(R13_SIGNOFF_OUT)) && ! echo "$$failed" | grep -q sign-off && failed="$$failed sign-off-not-PASS"; \
	$(call r13_own_checks,failed); \
	if [ -n "$$failed" ]; then echo "signoff-1.3: failed:$$failed"; exit 1; fi; \
	echo "signoff-1.3: the sign-off command and every own check passed"

own-checks-1.3: eco-src
	@$(R13_MAKE) gds
	@failed=""; \
	$(call r13_own_checks,failed); \
	if [ -n "$$failed" ]; then echo "own-checks-1.3: failed:$$failed"; exit 1; fi; \
	echo "own-checks-1.3: every own check passed"

# The three products, release 1.3 (mcr), the 1.2 GHz grade (mcr-1200) and the 48 KB derivative (mcr-48k), one
# after another, since two sign-off runs side by side ran the machine out of memory. SIGNOFF_FLAGS reaches all three.
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-1.3 || failed="$$failed signoff-1.3"; \
	$(MAKE) --no-print-directory signoff-1200 || failed="$$failed signoff-1200"; \
	$(MAKE) --no-print-directory signoff-48k || failed="$$failed signoff-48k"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: all three products passed the sign-off command and every own check"
