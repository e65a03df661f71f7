# Standard-cell power of the routed netlist in the workload's idle window against its busy window.
# Both targets copy the layout's files first, because the layout rewrites build/flow while it works.

IDLE_POWER_DIR = $(CHECKS_DIR)/idle_power
IDLE_POWER_NETLIST ?= $(FINAL_NETLIST)
IDLE_POWER_SPEF ?= $(FINAL_SPEF)
IDLE_POWER_DEF ?= $(FINAL_DEF)
IDLE_POWER_LIMIT ?= 15
IDLE_POWER_CPUS ?= 4-6
IDLE_POWER_THREADS = 3

# Typical corner, the one of the sign-off's power check
ASAP7_TYPICAL_CELL_LIBS = $(foreach vt,LVT SLVT RVT,\
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz)) \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

# A window run writes SAIF for the DUT from one rising edge of clk and is stopped at another; the status file's
# last line then names the stop time. Edges on the window's start are left out and those on its end kept.
IDLE_POWER_SIMULATE = $(SIMULATE) -nospecify --seed 1 --top tb_mcr
IDLE_POWER_WINDOW = --activity {activity} --activity-scope {scope} --activity-from {start} -timeout {end} \
  --status {status} --status-ended
IDLE_POWER_WINDOW_END = timeout {end}

# The five block gates of mcr and the gate of every bank and branch slice. Tying on the inferred gates as well
# breaks the registers behind them, and the bench fails before any power is measured.
IDLE_POWER_BREAK_GATES ?= ^(u_[a-z_]+_gate|(bank|branch)_slice\[[0-9]+\]\.u_gate)\.u_icg$$

IDLE_POWER = taskset -c $(IDLE_POWER_CPUS) python3 -B tests/idle_power.py \
  --sdc $(SYNTH_SDC) --limit $(IDLE_POWER_LIMIT) --period-ns $(TB_PERIOD_NS) \
  --simulate '$(IDLE_POWER_SIMULATE)' --window '$(IDLE_POWER_WINDOW)' --window-end '$(IDLE_POWER_WINDOW_END)' \
  --layout '$(LAYOUT_RUN)' --liberty $(ASAP7_TYPICAL_CELL_LIBS) --macro-liberty $(ASAP7_MACRO_LIBS) \
  --models $(wildcard models/*.v) --rtl $(TB_MODELS) $(TB_RTL) --bench $(TB_FILES)

# $(call idle_power_inputs,FOLDER) copies the netlist, parasitics and DEF into FOLDER/input
define idle_power_inputs
@rm -rf $(1)/input && mkdir -p $(1)/input
cp $(IDLE_POWER_NETLIST) $(IDLE_POWER_SPEF) $(IDLE_POWER_DEF) $(1)/input/
endef

.PHONY: idle-power idle-power-fails

idle-power idle-power-fails: private THREADS = $(IDLE_POWER_THREADS)

idle-power:
	$(call idle_power_inputs,$(IDLE_POWER_DIR)/routed)
	@$(IDLE_POWER) --netlist $(IDLE_POWER_DIR)/routed/input/$(notdir $(IDLE_POWER_NETLIST)) \
	  --spef $(IDLE_POWER_DIR)/routed/input/$(notdir $(IDLE_POWER_SPEF)) \
	  --def $(IDLE_POWER_DIR)/routed/input/$(notdir $(IDLE_POWER_DEF)) --folder $(IDLE_POWER_DIR)/routed

# Passes only when the check fails on the ratio, with the bench passing on the damaged copy
idle-power-fails:
	$(call idle_power_inputs,$(IDLE_POWER_DIR)/gates_on)
	@$(IDLE_POWER) --netlist $(IDLE_POWER_DIR)/gates_on/input/$(notdir $(IDLE_POWER_NETLIST)) \
	  --spef $(IDLE_POWER_DIR)/gates_on/input/$(notdir $(IDLE_POWER_SPEF)) \
	  --def $(IDLE_POWER_DIR)/gates_on/input/$(notdir $(IDLE_POWER_DEF)) --folder $(IDLE_POWER_DIR)/gates_on \
	  --tie-gates '$(IDLE_POWER_BREAK_GATES)' > $(IDLE_POWER_DIR)/gates_on.out 2>&1; status=$$?; \
	  cat $(IDLE_POWER_DIR)/gates_on.out; \
	  if [ $$status -ne 1 ] || ! grep -q '^idle-power FAIL: .*ratio [0-9.]*% above the limit' \
	    $(IDLE_POWER_DIR)/gates_on.out; then \
	    echo "idle-power-fails: the check did not fail on the ratio with the gates tied on (exit $$status)"; exit 1; fi; \
	  echo "idle-power-fails: the check fails with the clock gates tied on, as it must"
