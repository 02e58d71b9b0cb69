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

# ---- simulation -------------------------------------------------------------

SIMULATOR ?= poppy

# Gate-level runs start from X in four states, with the cell models'
# timing blocks left out.
# $(call netlist_sim_run,TOP,FILES,LOG)
netlist_sim_run = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --top $(1) $(2) > $(3) 2>&1
