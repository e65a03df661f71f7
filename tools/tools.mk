# Tool commands and the recipes that run them. Other makefiles reach the tools only through these variables and targets.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

# Layout and simulation
# $(LAYOUT_RUN) SCRIPT runs a Tcl script in the router; $(SIMULATE) FILES --top TOP runs a testbench.
LAYOUT_RUN = $(LAYPNR) -threads $(THREADS) -no_splash -exit
LAYOUT_VERSION = $(shell $(LAYPNR) --version)
SIMULATE = $(POPPY) sim --threads $(THREADS)

# Kit
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS = $(ASAP7_DIR)/lib/NLDM
ASAP7_CELL_LIBS = $(foreach vt,LVT SLVT RVT,\
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ASAP7_MACRO_LIBS = $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeregfile_32x46.lib

# Content stamps
# A stage rebuilds when the contents of its inputs or its command change, whatever the files' dates say.
# $(call content_stamp,FILES,WORDS) rewrites the target only when the hash of both differs from the one it holds.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: content_check
content_check:

# Synthesis
RTL_LIST ?= rtl/mcr.f
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_LIST))
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/mcr.v
SYNTH_SDC = constraints/func.sdc
SYNTH_COMMAND = $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(RTL_LIST) $(SYNTH_SDC) $(THREADS)
# $(call synth_command,FOLDER,FILE_LIST): the same synthesis of another copy of the RTL, such as the ECO's
synth_command = $(GATESYN) --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(SYNTH_SDC) $(THREADS)
SYNTH_VERSION = $(shell $(GATESYN) --version)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: content_check
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC),$(SYNTH_COMMAND) $(shell $(GATESYN) --version))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/reports/vt.txt

# Equivalence
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so each job runs in the real folder
# under build/ with its inputs one folder below. Only exit 0 is a pass: 2 (no answer) fails like 1.
EQUIV_DIR = build/equiv
EQUIV_LIBS = $(ASAP7_CELL_LIBS) $(ASAP7_MACRO_LIBS)
REFERENCE_LIBS = $(ASAP7_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(ASAP7_MACRO_LIBS)
REFERENCE = $(GATESYN) ref --top mcr $(addprefix --lib ,$(REFERENCE_LIBS)) --threads $(THREADS)

# $(call equivalence_job,TEMPLATE): the job file in its run folder, with the kit's libraries
define equivalence_job
@sed -e '/^liberty_files:/d' $(1) > $(@D)/job.yaml
@printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')" >> $(@D)/job.yaml
endef

# $(call equivalence_run): runs the job and keeps its verdict
define equivalence_run
folder=$$(realpath $(@D)); cd $$folder && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -h -E 'Verdict|diagnosis' $$folder/eqcheck.out | head -12; \
  if [ $$status -ne 0 ]; then echo "equivalence: eqcheck exited $$status, which is no pass"; exit 1; fi
echo pass > $@
endef

.PHONY: equiv equiv-placed
equiv: $(EQUIV_DIR)/synth/verdict

$(EQUIV_DIR)/synth/inputs.sha256: content_check $(SYNTH_NETLIST)
	$(call content_stamp,$(SYNTH_NETLIST) $(RTL_LIST) $(RTL_FILES) tools/equiv_synth.yaml,$(REFERENCE) $(shell $(EQCHECK) --version))

$(EQUIV_DIR)/synth/verdict: $(EQUIV_DIR)/synth/inputs.sha256
	rm -rf $(@D)/in $@ && mkdir -p $(@D)/in
	$(REFERENCE) -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt $(RTL_FILES) > $(@D)/reference.log 2>&1 || { tail $(@D)/reference.log; exit 1; }
	cp $(SYNTH_NETLIST) $(@D)/in/mcr.v
	cp -r $(SYNTH_DIR)/hints $(@D)/in/hints
	$(call equivalence_job,tools/equiv_synth.yaml)
	$(call equivalence_run)

# The scan-stitched placed netlist, from the layout's PLACED_NETLIST. It is proved against the synthesized netlist,
# register by register, and that one against the RTL above, so the two jobs together prove it against the RTL. A
# direct job from the RTL found no relation between the registers after 16 minutes, where this one takes seconds.
# Scan outputs leave both netlists, and scan_en is held low, so the chains are compared in functional mode only.
# PLACED_NETLIST is set by the layout's makefile, which is read after this one, so its prerequisite is expanded late.
equiv-placed: $(EQUIV_DIR)/placed/verdict

.SECONDEXPANSION:
$(EQUIV_DIR)/placed/inputs.sha256: content_check $$(PLACED_NETLIST) $(SYNTH_NETLIST)
	@test -n "$(PLACED_NETLIST)" || { echo "equiv-placed: the layout gives no PLACED_NETLIST yet"; exit 1; }
	$(call content_stamp,$(PLACED_NETLIST) $(SYNTH_NETLIST) tools/equiv_placed.yaml tools/remove_output.tcl,$(shell $(EQCHECK) --version))

$(EQUIV_DIR)/placed/verdict: $(EQUIV_DIR)/placed/inputs.sha256 $(EQUIV_DIR)/synth/verdict
	rm -rf $(@D)/in $@ && mkdir -p $(@D)/in
	tclsh tools/remove_output.tcl $(SYNTH_NETLIST) scan_out $(@D)/in/synth.v
	tclsh tools/remove_output.tcl $(PLACED_NETLIST) scan_out $(@D)/in/mcr.v
	cp $(EQUIV_DIR)/synth/in/ref.v.boxes $(@D)/in/macros.boxes
	$(call equivalence_job,tools/equiv_placed.yaml)
	$(call equivalence_run)
