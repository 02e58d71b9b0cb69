# ----------------------------------------------------------------------------
# tools.mk
# Which tool runs each step, and how
# ----------------------------------------------------------------------------

# ---- tools ------------------------------------------------------------------

SYNTHESIS   ?= gatesyn
LAYOUT      ?= laypnr
EQUIVALENCE ?= eqcheck

TOOL_VERSIONS = $(shell $(SYNTHESIS) --version 2>/dev/null | head -1; $(LAYOUT) --version 2>/dev/null | head -1)

# ---- synthesis --------------------------------------------------------------

# $(call synth_run,LEVEL)
synth_run = RTL_FILES="$(RTL_$(1))" SDC_FILE=$(SDC_$(1)) BLACKBOXES="$(BLACKBOXES_$(1))" THREADS=$(THREADS) \
  $(SYNTHESIS) tools/synth.tcl $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/synth.log 2>&1

SYNTH_INPUTS = tools/synth.tcl tools/tools.mk

# ---- layout -----------------------------------------------------------------

# $(call layout_run,LEVEL,STAGE,SCRIPT)
layout_run = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) ENGINE_BUILD_DIR=$(BUILD)/bpr_engine FLOW_HOOKS=tools/layout_hooks.tcl \
  $(LAYOUT) -exit -no_init -threads $(THREADS) $(3) > $(BUILD)/$(1)/$(2).log 2>&1

LAYOUT_INPUTS = tools/layout_hooks.tcl tools/tools.mk

# ---- equivalence ------------------------------------------------------------

# The reference is the RTL as word-level cells. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below. scan_en is held low, as it is in
# functional mode. With two clocks the guard against pulses is turned off,
# so crossings are left to sign-off. Where the registers cannot be related
# from any start state, the resets are held for long enough to pass their
# synchronizers.
EQ_DIR          = $(realpath $(BUILD))/$(1)/eqcheck
EQ_LIBS         = $(call kit_list,kit_liberty SS) $(call kit_list,kit_macro_liberty $(1))
EQ_RESETS_bpr_top := rst_n: 0, presetn: 0
EQ_RESET_CYCLES ?= 8

quoted_list = $(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))

# $(call equivalence_run,LEVEL,NETLIST)
define equivalence_run
	@rm -rf $(call EQ_DIR,$(1)) && mkdir -p $(call EQ_DIR,$(1))/in
	@$(SYNTHESIS) ref --top $(1) $(foreach lib,$(call EQ_LIBS,$(1)),--lib $(lib)) $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
	  --findings $(call EQ_DIR,$(1))/in/ref.found -o $(call EQ_DIR,$(1))/in/ref.v $(RTL_$(1)) > $(call EQ_DIR,$(1))/ref.log 2>&1
	@cp $(2) $(call EQ_DIR,$(1))/in/net.v
	@cp -r $(BUILD)/$(1)/synth_stages $(call EQ_DIR,$(1))/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(call quoted_list,$(call EQ_LIBS,$(1)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(call quoted_list,$(CLOCKS_$(1)))]" \
	  "constants: {scan_en: 0}" \
	  $(if $(word 2,$(CLOCKS_$(1))),"control_rule: off") \
	  $(if $(EQ_RESETS_$(1)),"reset: {$(EQ_RESETS_$(1))}" "reset_cycles: $(EQ_RESET_CYCLES)") \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 3600" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  > $(call EQ_DIR,$(1))/job.yaml
	@cd $(call EQ_DIR,$(1)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -i "verdict" eqcheck.log | tail -3; \
	  if [ $$status -ne 0 ]; then echo "$(1): equivalence not proved (exit $$status), see $(call EQ_DIR,$(1))/eqcheck.log"; exit 1; fi
	@echo "$(1): $(notdir $(2)) proved equal to the RTL"
endef

# ---- simulation -------------------------------------------------------------

SIMULATOR ?= poppy

# Gate-level runs start from X in four states, with the cell models'
# timing blocks left out.
# $(call netlist_sim_run,TOP,FILES,LOG)
netlist_sim_run = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --top $(1) $(2) > $(3) 2>&1
