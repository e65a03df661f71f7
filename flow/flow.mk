# Layout flow of mcr, one script a stage, each from the checkpoint of the stage before.
# Needs tools/tools.mk (LAYOUT_RUN, LAYOUT_VERSION, content_stamp) and the synthesized netlist.

FLOW_DIR = build/flow
FLOW_SETTINGS = flow/settings.tcl flow/common.tcl tools/layout_options.tcl
FLOW_STAGES = floorplan pdn scan_swap place_global scan_stitch place_detail cts cts_repair shift_hold global_route \
  detail_route eco final

# Eight threads on eight fixed cores, the same for every run, so that run times compare
FLOW_THREADS = 8
FLOW_CPUS ?= 7-14

# The scripts take their folders and inputs from these, and fall back on the same paths without them
SHIFT_SDC = constraints/shift.sdc
FLOW_ENVIRONMENT = FLOW_BUILD=$(abspath $(FLOW_DIR)) FLOW_NETLIST=$(abspath $(SYNTH_NETLIST)) FLOW_SDC=$(abspath $(SYNTH_SDC)) \
  FLOW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) $(FLOW_EXTRA_ENVIRONMENT)

PLACED_DEF = $(FLOW_DIR)/place_detail.def
PLACED_NETLIST = $(FLOW_DIR)/place_detail.v

.PHONY: flow floorplan pdn scan_swap place_global scan_stitch place_detail cts cts_repair shift_hold global_route detail_route eco final \
  gds flow-ci flow-check flow-check-fails flow-stage-checks-fail flow-picture flow-congestion-picture

flow: place_detail
$(FLOW_STAGES): %: $(FLOW_DIR)/%.odb

# A stage reruns when its script, the settings, the checkpoint before it or the other files it reads
# change in content, or the command that runs it does.
# $(call flow_stage,STAGE,INPUTS) makes its content stamp and the rule that runs it.
define flow_stage
$(FLOW_DIR)/$(1).inputs: private THREADS = $(FLOW_THREADS)
$(FLOW_DIR)/$(1).inputs: content_check $(2) flow/$(1).tcl $(FLOW_SETTINGS)
	$$(call content_stamp,flow/$(1).tcl $(FLOW_SETTINGS) $(2),$$(LAYOUT_RUN) $$(LAYOUT_VERSION))

$(FLOW_DIR)/$(1).odb: private THREADS = $(FLOW_THREADS)
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	$$(call flow_run,$(1))
endef

# A stage writes its .odb, .def and reports. The log keeps everything, and the lines that matter are
# repeated with the stage's run time.
define flow_run
@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
@rm -f $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def
@start=$$(date +%s); \
$(FLOW_ENVIRONMENT) taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
grep -h -E '^(FLOW-FAIL|utilization|outline|bank row|macros|supplies|grid|scan|timing|placement|congestion|clock|routing|antenna|electrical)' $(FLOW_DIR)/logs/$(1).log; \
echo "$(1) $$seconds s" > $(FLOW_DIR)/reports/$(1).time; \
if [ $$status -ne 0 ] || [ ! -s $(FLOW_DIR)/$(1).odb ]; then \
  tail -30 $(FLOW_DIR)/logs/$(1).log; echo "$(1): failed after $$seconds s"; rm -f $(FLOW_DIR)/$(1).odb; exit 1; fi; \
echo "$(1): $$seconds s"
endef

$(eval $(call flow_stage,floorplan,$(SYNTH_NETLIST) $(SYNTH_SDC)))
$(eval $(call flow_stage,pdn,$(FLOW_DIR)/floorplan.odb))
$(eval $(call flow_stage,scan_swap,$(FLOW_DIR)/pdn.odb $(SYNTH_SDC)))
$(eval $(call flow_stage,place_global,$(FLOW_DIR)/scan_swap.odb $(SYNTH_SDC)))
$(eval $(call flow_stage,scan_stitch,$(FLOW_DIR)/place_global.odb $(SYNTH_SDC)))
$(eval $(call flow_stage,place_detail,$(FLOW_DIR)/scan_stitch.odb $(SYNTH_SDC)))

$(FLOW_DIR)/place_detail.def $(FLOW_DIR)/place_detail.v: $(FLOW_DIR)/place_detail.odb
	@test -s $@

# Clock tree, repair behind it in both modes, routing, the shift-mode hold ECO and the final database
$(eval $(call flow_stage,cts,$(FLOW_DIR)/place_detail.odb $(SYNTH_SDC) flow/clock_tree.tcl flow/scan_reorder.tcl))
$(eval $(call flow_stage,cts_repair,$(FLOW_DIR)/cts.odb $(SYNTH_SDC)))
$(eval $(call flow_stage,shift_hold,$(FLOW_DIR)/cts_repair.odb $(SYNTH_SDC) $(SHIFT_SDC)))
$(eval $(call flow_stage,global_route,$(FLOW_DIR)/shift_hold.odb $(SYNTH_SDC)))
$(eval $(call flow_stage,detail_route,$(FLOW_DIR)/global_route.odb $(SYNTH_SDC)))
$(eval $(call flow_stage,eco,$(FLOW_DIR)/detail_route.odb $(SYNTH_SDC) $(SHIFT_SDC)))
$(eval $(call flow_stage,final,$(FLOW_DIR)/eco.odb $(SYNTH_SDC)))

FINAL_DEF = $(FLOW_DIR)/final.def
FINAL_NETLIST = $(FLOW_DIR)/final.v
FINAL_SPEF = $(FLOW_DIR)/final.spef
FINAL_GDS = $(FLOW_DIR)/mcr.gds

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FLOW_DIR)/final.odb
	@test -s $@

# GDS
# KLayout streams the final DEF with the kit's cell layouts. The SRAM macros have no layout in the kit and stay
# empty cells.
GDS_COMMAND = $(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
  --gds-dir $(FLOW_HOME)/platforms/asap7/gds --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --out $(FINAL_GDS)
gds: $(FINAL_GDS)
$(FLOW_DIR)/gds.inputs: content_check $(FINAL_DEF) flow/gds.py
	$(call content_stamp,$(FINAL_DEF) flow/gds.py,$(GDS_COMMAND))
$(FINAL_GDS): $(FLOW_DIR)/gds.inputs
	@rm -f $@
	$(GDS_COMMAND) > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -3 $(FLOW_DIR)/logs/gds.log

# Floorplan check
# Holds the placed design and the settings to the floorplan and scan targets. flow-check-fails shows that it
# fails on altered copies of the DEF: one bank turned, one ingress pin moved to the east edge.
# FLOW_CHECK_SETTINGS names settings read over the release's, such as the derivative's.
FLOW_CHECK_SETTINGS ?=
FLOW_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl $(addprefix --settings ,$(FLOW_CHECK_SETTINGS)) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
  --start-def $(FLOW_DIR)/scan_swap.def

flow-check: $(PLACED_DEF) $(FLOW_DIR)/scan_swap.odb
	$(FLOW_CHECK) --def $(PLACED_DEF)

flow-check-fails: $(PLACED_DEF) $(FLOW_DIR)/scan_swap.odb
	@mkdir -p $(FLOW_DIR)/altered
	python3 scripts/check_floorplan.py --alter turn_bank $(PLACED_DEF) $(FLOW_DIR)/altered/turned_bank.def
	python3 scripts/check_floorplan.py --alter move_ingress_pin $(PLACED_DEF) $(FLOW_DIR)/altered/moved_pin.def
	@for case in turned_bank:macro_orientation moved_pin:pin_sides; do \
	  name=$${case%%:*}; item=$${case##*:}; \
	  $(FLOW_CHECK) --def $(FLOW_DIR)/altered/$$name.def > $(FLOW_DIR)/altered/$$name.out 2>&1; status=$$?; \
	  grep -E '^FAIL' $(FLOW_DIR)/altered/$$name.out; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $$item" $(FLOW_DIR)/altered/$$name.out; then \
	    echo "flow-check-fails: the check did not fail $$item on $$name.def (exit $$status)"; exit 1; fi; \
	  echo "flow-check-fails: $$name.def fails $$item, as it must"; \
	done

# Stage checks
# Every stage stops on a constraint that names nothing and on an unconstrained endpoint. Two altered
# copies of the constraints show it at the floorplan: one without the egress output delays, one with an
# exception on a port that does not exist.
flow-stage-checks-fail: private THREADS = $(FLOW_THREADS)
flow-stage-checks-fail: $(SYNTH_NETLIST) $(SYNTH_SDC)
	@mkdir -p $(FLOW_DIR)/altered
	grep -v -E '^set_output_delay .*egress_flits' $(SYNTH_SDC) > $(FLOW_DIR)/altered/unconstrained.sdc
	{ cat $(SYNTH_SDC); echo 'set_false_path -to [get_ports no_such_port]'; } > $(FLOW_DIR)/altered/unmatched.sdc
	@if cmp -s $(SYNTH_SDC) $(FLOW_DIR)/altered/unconstrained.sdc; then echo "flow-stage-checks-fail: no egress output delay to remove"; exit 1; fi
	@for case in "unconstrained:unconstrained endpoints" "unmatched:constraints name objects"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  $(FLOW_ENVIRONMENT) FLOW_SDC=$(abspath $(FLOW_DIR))/altered/$$name.sdc FLOW_BUILD=$(abspath $(FLOW_DIR))/altered/$$name \
	    taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) flow/floorplan.tcl > $(FLOW_DIR)/altered/$$name.log 2>&1; status=$$?; \
	  grep -m 1 FLOW-FAIL $(FLOW_DIR)/altered/$$name.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^FLOW-FAIL: .*$$message" $(FLOW_DIR)/altered/$$name.log; then \
	    echo "flow-stage-checks-fail: the floorplan did not stop on $$name.sdc (exit $$status)"; exit 1; fi; \
	  echo "flow-stage-checks-fail: the floorplan stops on $$name.sdc, as it must"; \
	done

flow-ci: flow-check flow-check-fails flow-stage-checks-fail
	$(MAKE) --no-print-directory feeds-check feeds-check-fails FEEDS_DEF=$(PLACED_DEF)

# Picture of a stage's DEF, drawn by OpenROAD without a display; FLOW_PICTURE_NETS=clock draws the clock nets alone
FLOW_PICTURE_STAGE ?= place_detail
FLOW_PICTURE_NETS ?=
flow-picture: $(FLOW_DIR)/$(FLOW_PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=$(FLOW_PICTURE_STAGE) FLOW_PICTURE_NETS=$(FLOW_PICTURE_NETS) $(FLOW_ENVIRONMENT) \
	  openroad -no_splash -exit flow/picture.tcl \
	  > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@echo "picture: $(FLOW_DIR)/$(FLOW_PICTURE_STAGE)$(if $(FLOW_PICTURE_NETS),.$(FLOW_PICTURE_NETS)).png"

# Routing congestion of a stage's DEF as a heat map, from a global route that OpenROAD runs on it
flow-congestion-picture: $(FLOW_DIR)/$(FLOW_PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=$(FLOW_PICTURE_STAGE) $(FLOW_ENVIRONMENT) openroad -no_splash -exit \
	  flow/congestion_picture.tcl > $(FLOW_DIR)/logs/congestion_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/congestion_picture.log; exit 1; }
	@echo "picture: $(FLOW_DIR)/$(FLOW_PICTURE_STAGE).congestion.png"

# Hand-off figures
# The core clock's insertion delay and skew at the slow and fast corners, on the routed netlist with its extracted
# parasitics, and the hold-buffer and SLVT shares of the final DEF, each against the specification's limit.
# handoff-figures-fail shows each check failing on a bad copy: the west arm of the clock spine with 20 times its
# capacitance, every hold buffer made a BUFx24, every LVT cell made SLVT.
HOLD_SHARE_LIMIT = 10
SLVT_SHARE_LIMIT = 28
FIGURES_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CLOCK_FIGURES = FIGURES_SETTINGS=flow/settings.tcl FIGURES_SDC=$(SYNTH_SDC) FIGURES_NETLIST=$(FINAL_NETLIST) \
  sta -no_splash -exit scripts/clock_tree_figures.tcl
CELL_SHARE = python3 scripts/cell_share.py

.PHONY: handoff-figures handoff-figures-fail signoff-1.0

handoff-figures: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF)
	@mkdir -p $(FLOW_DIR)/reports
	@failed=""; \
	for corner in slow fast; do \
	  FIGURES_CORNER=$$corner FIGURES_SPEF=$(FINAL_SPEF) $(CLOCK_FIGURES) > $(FLOW_DIR)/reports/clock_figures_$$corner.txt 2>&1 || \
	    failed="$$failed clock-figures-$$corner"; \
	  grep -E '^(clock figures|PASS|FAIL)' $(FLOW_DIR)/reports/clock_figures_$$corner.txt; \
	done; \
	$(CELL_SHARE) hold --def $(FINAL_DEF) --lef-dir $(FIGURES_LEF_DIR) --limit $(HOLD_SHARE_LIMIT) || failed="$$failed hold-share"; \
	$(CELL_SHARE) slvt --def $(FINAL_DEF) --lef-dir $(FIGURES_LEF_DIR) --limit $(SLVT_SHARE_LIMIT) || failed="$$failed slvt-share"; \
	if [ -n "$$failed" ]; then echo "handoff-figures: failed:$$failed"; exit 1; fi

handoff-figures-fail: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF)
	@mkdir -p $(FLOW_DIR)/altered
	python3 scripts/alter_spef.py $(FINAL_SPEF) $(FLOW_DIR)/altered/slow_spine.spef --net-pattern '^clock_spine_west$$' --factor 20
	$(CELL_SHARE) hold --alter $(FINAL_DEF) $(FLOW_DIR)/altered/all_hold.def
	$(CELL_SHARE) slvt --alter $(FINAL_DEF) $(FLOW_DIR)/altered/all_slvt.def
	@FIGURES_SPEF=$(FLOW_DIR)/altered/slow_spine.spef $(CLOCK_FIGURES) > $(FLOW_DIR)/altered/clock_figures.out 2>&1; \
	  status=$$?; grep -E '^(clock figures|FAIL)' $(FLOW_DIR)/altered/clock_figures.out; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL' $(FLOW_DIR)/altered/clock_figures.out; then \
	    echo "handoff-figures-fail: the clock figures did not fail on slow_spine.spef (exit $$status)"; exit 1; fi; \
	  echo "handoff-figures-fail: the clock figures fail on slow_spine.spef, as they must"
	@for case in hold:all_hold:$(HOLD_SHARE_LIMIT) slvt:all_slvt:$(SLVT_SHARE_LIMIT); do \
	  figure=$${case%%:*}; rest=$${case#*:}; name=$${rest%%:*}; limit=$${rest#*:}; \
	  $(CELL_SHARE) $$figure --def $(FLOW_DIR)/altered/$$name.def --lef-dir $(FIGURES_LEF_DIR) --limit $$limit \
	    > $(FLOW_DIR)/altered/$$name.out 2>&1; status=$$?; cat $(FLOW_DIR)/altered/$$name.out; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $${figure}_share" $(FLOW_DIR)/altered/$$name.out; then \
	    echo "handoff-figures-fail: the $$figure share did not fail on $$name.def (exit $$status)"; exit 1; fi; \
	  echo "handoff-figures-fail: the $$figure share fails on $$name.def, as it must"; \
	done

# Hand-off views
# Each written by a layout session of its own at one corner: both modes' constraints as the timer resolves them behind
# the tree, the abstract LEF at the slow corner, and a Liberty timing model at each corner. The GDS, netlist and
# parasitics are copies, the last with its date taken out, so that a view built twice is the same file.
# VIEW_FLOW_DIR names another layout folder whose final database the views and checks are made of (the ECO's).
VIEW_FLOW_DIR ?= $(FLOW_DIR)
VIEW_ENVIRONMENT = $(FLOW_ENVIRONMENT) FLOW_BUILD=$(abspath $(VIEW_FLOW_DIR))
VIEWS_DIR = $(VIEW_FLOW_DIR)/views
VIEWS_COMMIT_DIR ?= views
VIEW_SDC = $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS_DIR)/mcr_$(mode)_$(corner).sdc))
COMMITTED_VIEWS = $(addprefix $(VIEWS_DIR)/,mcr.lef mcr_slow.lib mcr_fast.lib)
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,mcr.gds mcr.v mcr_slow.spef mcr_fast.spef) $(VIEW_SDC) $(COMMITTED_VIEWS)
VIEW_INPUTS = $(VIEW_FLOW_DIR)/final.odb $(FINAL_SPEF) flow/views.tcl $(FLOW_SETTINGS)
VIEW_SESSION = $(VIEW_ENVIRONMENT) taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) flow/views.tcl
# Each mode's source constraints
MODE_SDC_func = $(SYNTH_SDC)
MODE_SDC_shift = $(SHIFT_SDC)

# make views builds the views of the current release (eco/eco.mk); layout-views those of VIEW_FLOW_DIR
.PHONY: layout-views views-1.0 views-check views-check-fails views-commit
layout-views: $(VIEW_FILES) views-check
views-1.0: layout-views

# $(call view_sdc,MODE,CORNER)
define view_sdc
$(VIEWS_DIR)/mcr_$(1)_$(2).sdc: private THREADS = 1
$(VIEWS_DIR)/mcr_$(1)_$(2).sdc: $(VIEW_INPUTS) $(MODE_SDC_$(1))
	@mkdir -p $(VIEW_FLOW_DIR)/logs
	FLOW_VIEW_CORNER=$(2) FLOW_VIEW_MODE=$(1) $$(VIEW_SESSION) > $(VIEW_FLOW_DIR)/logs/views_$(1)_$(2).log 2>&1 || \
	  { tail -20 $(VIEW_FLOW_DIR)/logs/views_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call view_sdc,$(mode),$(corner)))))

$(VIEWS_DIR)/mcr_slow.lib $(VIEWS_DIR)/mcr.lef: private THREADS = 1
$(VIEWS_DIR)/mcr_slow.lib $(VIEWS_DIR)/mcr.lef &: $(VIEW_INPUTS) $(VIEWS_DIR)/mcr_func_slow.sdc
	FLOW_VIEW_CORNER=slow $(VIEW_SESSION) > $(VIEW_FLOW_DIR)/logs/views_slow.log 2>&1 || { tail -20 $(VIEW_FLOW_DIR)/logs/views_slow.log; exit 1; }

$(VIEWS_DIR)/mcr_fast.lib: private THREADS = 1
$(VIEWS_DIR)/mcr_fast.lib: $(VIEW_INPUTS) $(VIEWS_DIR)/mcr_func_fast.sdc
	FLOW_VIEW_CORNER=fast $(VIEW_SESSION) > $(VIEW_FLOW_DIR)/logs/views_fast.log 2>&1 || { tail -20 $(VIEW_FLOW_DIR)/logs/views_fast.log; exit 1; }

# The GDS writer stamps the library and each cell with the time of writing. The copy gets zeros there.
define GDS_WITHOUT_DATES
import sys
data = bytearray(open(sys.argv[1], "rb").read())
at = 0
while at < len(data):
    size = int.from_bytes(data[at:at + 2], "big")
    if size < 4 or at + size > len(data):
        sys.exit(f"{sys.argv[1]}: broken record at byte {at}")
    if data[at + 2] in (0x01, 0x05) and size == 28:
        data[at + 4:at + 28] = bytes(24)
    at += size
open(sys.argv[2], "wb").write(data)
endef
export GDS_WITHOUT_DATES

$(VIEWS_DIR)/mcr.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	python3 -c "$$GDS_WITHOUT_DATES" $< $@
$(VIEWS_DIR)/mcr.v: $(FINAL_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The kit has one set of extraction rules, so both corners get the same nominal parasitics
$(VIEWS_DIR)/mcr_slow.spef $(VIEWS_DIR)/mcr_fast.spef: $(FINAL_SPEF)
	@mkdir -p $(VIEWS_DIR)
	sed -e '1,20s/^\*DATE .*/*DATE ""/' $< > $@

# Copies the committed views from the last build, to be committed with the change that moved them
views-commit: $(COMMITTED_VIEWS)
	@mkdir -p $(VIEWS_COMMIT_DIR)
	cp $^ $(VIEWS_COMMIT_DIR)/
	@echo "views-commit: $(VIEWS_COMMIT_DIR)/ now holds the built $(notdir $^)"

# View check
# The LEF against the DEF, each Liberty model's port arcs against the block's own timing at its corner, and each
# resolved constraint file against its source, in one session each, and against sign-off's slacks.
# views-check-fails runs the same on altered copies and must see each fail.
VIEWS_CHECK_DIR ?= build/views-check
VIEWS_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
CHECK_VIEWS = python3 scripts/check_views.py
# $(call view_timing,CORNER,KIND,SDC,OUT)
view_timing = CHECK_CORNER=$(1) CHECK_KIND=$(2) CHECK_SDC=$(abspath $(3)) CHECK_SPEF=$(abspath $(VIEWS_DIR)/mcr_$(1).spef) \
  CHECK_OUT=$(abspath $(4)) $(VIEW_ENVIRONMENT) taskset -c $(FLOW_CPUS) $(LAYOUT_RUN) scripts/check_views.tcl > $(4).log 2>&1 || \
  { tail -20 $(4).log; exit 1; }

views-check: private THREADS = 1
views-check: $(VIEW_FILES) $(FINAL_DEF)
	@mkdir -p $(VIEWS_CHECK_DIR)/sessions
	@for mode in func shift; do for corner in slow fast; do \
	  source=$(MODE_SDC_func); [ $$mode = shift ] && source=$(MODE_SDC_shift); \
	  $(call view_timing,$$corner,slack,$(VIEWS_DIR)/mcr_$${mode}_$$corner.sdc,$(VIEWS_CHECK_DIR)/sessions/$$mode.$$corner.resolved.txt); \
	  $(call view_timing,$$corner,slack,$$source,$(VIEWS_CHECK_DIR)/sessions/$$mode.$$corner.source.txt); \
	done; done
	@$(call view_timing,fast,slack,$(VIEWS_DIR)/mcr_func_slow.sdc,$(VIEWS_CHECK_DIR)/sessions/func.fast.crossed.txt)
	@for corner in slow fast; do \
	  $(CHECK_VIEWS) arcs-sdc --model-sdc $(VIEWS_DIR)/model_$$corner.sdc --out $(VIEWS_CHECK_DIR)/arcs_$$corner.sdc && \
	  $(call view_timing,$$corner,arcs,$(VIEWS_CHECK_DIR)/arcs_$$corner.sdc,$(VIEWS_CHECK_DIR)/arcs_$$corner.txt) || exit 1; \
	done
	@failed=""; \
	$(CHECK_VIEWS) lef --lef $(VIEWS_DIR)/mcr.lef --def $(FINAL_DEF) || failed="$$failed lef"; \
	for corner in slow fast; do \
	  $(CHECK_VIEWS) arcs --lib $(VIEWS_DIR)/mcr_$$corner.lib --block $(VIEWS_CHECK_DIR)/arcs_$$corner.txt \
	    --sdc $(VIEWS_CHECK_DIR)/arcs_$$corner.sdc --corner $$corner || failed="$$failed liberty-$$corner"; \
	done; \
	$(CHECK_VIEWS) timing --sessions $(VIEWS_CHECK_DIR)/sessions --views $(VIEWS_DIR) --report $(VIEWS_SIGNOFF_REPORT) \
	  || failed="$$failed constraints"; \
	if [ -n "$$failed" ]; then echo "views-check: failed:$$failed"; exit 1; fi; \
	echo "views-check: every view agrees with the block"

# Altered copies: one LEF pin gone, one setup arc 20 ps too large, one ingress budget 100 ps too large, one ingress
# budget against the clock port instead of a register, and sign-off's report without one figure or with one that
# is no number
VIEWS_ALTERED = $(VIEWS_CHECK_DIR)/altered
views-check-fails: private THREADS = 1
views-check-fails: views-check
	@rm -rf $(VIEWS_ALTERED) && mkdir -p $(VIEWS_ALTERED)
	$(CHECK_VIEWS) alter lef_pin $(VIEWS_DIR)/mcr.lef $(VIEWS_ALTERED)/mcr.lef
	$(CHECK_VIEWS) alter lib_arc $(VIEWS_DIR)/mcr_slow.lib $(VIEWS_ALTERED)/mcr_slow.lib
	$(CHECK_VIEWS) alter report_figure $(VIEWS_SIGNOFF_REPORT) $(VIEWS_ALTERED)/no_figure.json
	$(CHECK_VIEWS) alter report_text $(VIEWS_SIGNOFF_REPORT) $(VIEWS_ALTERED)/text_figure.json
	@for case in sdc_delay sdc_reference; do \
	  mkdir -p $(VIEWS_ALTERED)/$$case && cp $(VIEWS_CHECK_DIR)/sessions/*.txt $(VIEWS_ALTERED)/$$case/ && \
	  $(CHECK_VIEWS) alter $$case $(VIEWS_DIR)/mcr_func_slow.sdc $(VIEWS_ALTERED)/$$case/mcr_func_slow.sdc && \
	  $(call view_timing,slow,slack,$(VIEWS_ALTERED)/$$case/mcr_func_slow.sdc,$(VIEWS_ALTERED)/$$case/func.slow.resolved.txt) \
	  || exit 1; \
	done
	@expect() { name=$$1; item=$$2; shift 2; "$$@" > $(VIEWS_ALTERED)/$$name.out 2>&1; status=$$?; \
	  grep -E '^FAIL' $(VIEWS_ALTERED)/$$name.out; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $$item" $(VIEWS_ALTERED)/$$name.out; then \
	    echo "views-check-fails: the check did not fail $$item on $$name (exit $$status)"; exit 1; fi; \
	  echo "views-check-fails: $$name fails $$item, as it must"; }; \
	expect lef_pin lef_pins $(CHECK_VIEWS) lef --lef $(VIEWS_ALTERED)/mcr.lef --def $(FINAL_DEF) && \
	expect lib_arc liberty_arcs_slow $(CHECK_VIEWS) arcs --lib $(VIEWS_ALTERED)/mcr_slow.lib \
	  --block $(VIEWS_CHECK_DIR)/arcs_slow.txt --sdc $(VIEWS_CHECK_DIR)/arcs_slow.sdc --corner slow && \
	expect sdc_delay sdc_source_func_slow $(CHECK_VIEWS) timing --sessions $(VIEWS_ALTERED)/sdc_delay \
	  --views $(VIEWS_DIR) --report $(VIEWS_SIGNOFF_REPORT) && \
	expect sdc_reference sdc_source_func_slow $(CHECK_VIEWS) timing --sessions $(VIEWS_ALTERED)/sdc_reference \
	  --views $(VIEWS_DIR) --report $(VIEWS_SIGNOFF_REPORT) && \
	expect no_figure sdc_signoff_hold_func_fast $(CHECK_VIEWS) timing --sessions $(VIEWS_CHECK_DIR)/sessions \
	  --views $(VIEWS_DIR) --report $(VIEWS_ALTERED)/no_figure.json && \
	expect text_figure sdc_signoff_setup_shift_slow $(CHECK_VIEWS) timing --sessions $(VIEWS_CHECK_DIR)/sessions \
	  --views $(VIEWS_DIR) --report $(VIEWS_ALTERED)/text_figure.json

# IR-drop feed points
# The tile's bumps (doc/integration.rst, Power grid and IR drop) sit on a 43.2 um lattice for each supply, VSS half a pitch off
# VDD both ways, with a 16 um pad. Each feeds the block's M9 pins of its net that lie under the pad, at points
# 2 um apart along them. feeds writes the list into the sign-off configuration, and feeds-check holds the
# committed list to the layout's pins; the pins exist from the power grid on, so CI checks the placed DEF.
# feeds-check-fails moves every VSS pin 2.7 um east in a copy of the DEF, and must see the check fail.
FEEDS_FILE = signoff/mcr.feeds.toml
BUMP_PLAN = --pitch 43.2 --pad 16 --step 2.0 --bump VDD:5.16,18.0 --bump VSS:29.36,39.6
FEEDS_DEF = $(FINAL_DEF)
BUMP_FEEDS = python3 scripts/bump_feeds.py $(BUMP_PLAN) --out $(FEEDS_FILE)

.PHONY: feeds feeds-check feeds-check-fails

feeds: $(FEEDS_DEF)
	$(BUMP_FEEDS) $(FEEDS_DEF)

feeds-check: $(FEEDS_DEF)
	$(BUMP_FEEDS) --check $(FEEDS_DEF)

feeds-check-fails: $(FEEDS_DEF)
	@mkdir -p $(FLOW_DIR)/altered
	python3 scripts/bump_feeds.py --shift-net VSS --shift 2700 $(FEEDS_DEF) --alter $(FLOW_DIR)/altered/shifted_vss.def
	@if $(BUMP_FEEDS) --check $(FLOW_DIR)/altered/shifted_vss.def; then \
	  echo "feeds-check-fails: the feed check passed on shifted_vss.def"; exit 1; fi; \
	  echo "feeds-check-fails: the feed check fails on shifted_vss.def, as it must"

# Sign-off of release 1.0
# From a clean checkout: synthesis, the whole layout flow to GDS, the feed-point check, the sign-off command, the
# hand-off views and figures, and the own checks of the routed netlist (floorplan and scan targets, scan shift,
# four-state reset, idle power). All run even when one fails, and the target fails if any does. make signoff-1.2
# (eco2/eco2.mk) does the same for release 1.2, whose layout is the ECOs on this one, and make signoff signs off
# release 1.2 and the 1.2 GHz grade.
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv, which later runs are held to. Each release
# has its own name there (mcr-1.0, mcr-1.1, mcr for release 1.2, mcr-1200 for the grade), so each is held to the
# figures recorded at its own release.
SIGNOFF_FLAGS ?=
# $(call signoff_not_passed,OUT) is a shell test that is true unless the sign-off report in OUT gives SIGNOFF PASS.
# The command exits 0 on SIGNOFF OPEN too, which signs nothing off.
signoff_not_passed = ! python3 -c 'import json, sys; sys.exit(json.load(open("$(1)/report.json"))["verdict"] != "PASS")' 2> /dev/null
SIGNOFF_OUT = build/signoff/mcr_1.0
SIGNOFF_OWN_CHECKS = layout-views handoff-figures flow-check "scan-shift SCAN_NETLIST=$(FINAL_NETLIST)" \
  "reset-x RESET_NETLISTS='$(SYNTH_NETLIST) $(FINAL_NETLIST)'" idle-power

signoff-1.0: $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) $(COMMITTED_VIEWS)
	@mkdir -p $(FLOW_DIR)/reports
	@failed=""; \
	$(MAKE) --no-print-directory feeds-check || failed="$$failed feeds-check"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed sign-off"; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  eval $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off command and every own check passed"
