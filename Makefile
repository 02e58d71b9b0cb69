# ----------------------------------------------------------------------------
# Makefile
# Synthesis and layout of both levels
# ----------------------------------------------------------------------------

LEVEL   ?= bpr_engine
LEVELS  := bpr_engine bpr_top
THREADS ?= 4
BUILD   ?= build

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

# ---- sources ----------------------------------------------------------------

# RTL file lists come from the design descriptions, package first.
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
kit_list     = $(shell echo 'source flow/kit.tcl; puts [$(1)]' | tclsh)

RTL_bpr_engine := $(call design_files,designs/bpr_engine.json)
RTL_bpr_top    := $(call design_files,design.json)

SDC_bpr_engine := constraints/bpr_engine.sdc
SDC_bpr_top    := constraints/bpr_top.sdc
SDC_FILES_bpr_engine := constraints/bpr_engine.sdc constraints/bpr_engine.shift.sdc constraints/ports.sdc
SDC_FILES_bpr_top    := constraints/bpr_top.sdc constraints/bpr_top.shift.sdc constraints/ports.sdc

# The top is synthesized with each engine as a black box.
BLACKBOXES_bpr_engine :=
BLACKBOXES_bpr_top    := bpr_engine

CLOCKS_bpr_engine := clk
CLOCKS_bpr_top    := clk pclk

# ---- stage inputs -----------------------------------------------------------

FLOW_COMMON := flow/kit.tcl flow/settings.tcl flow/common.tcl flow/scan.tcl flow/floorplan_util.tcl $(LAYOUT_INPUTS)

synth_inputs     = $(RTL_$(1)) $(SDC_FILES_$(1)) flow/kit.tcl $(SYNTH_INPUTS)
floorplan_inputs = $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synchronizers.txt $(SDC_FILES_$(1)) $(FLOW_COMMON) \
                   flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(if $(filter bpr_top,$(1)),$(ENGINE_VIEWS))
place_inputs     = $(BUILD)/$(1)/floorplan.sha256 $(SDC_FILES_$(1)) $(FLOW_COMMON) flow/$(1)/place.tcl \
                   $(if $(filter bpr_top,$(1)),$(ENGINE_VIEWS))
abstract_inputs  = $(BUILD)/$(1)/place.sha256 $(SDC_FILES_$(1)) $(FLOW_COMMON) flow/$(1)/abstract.tcl

ENGINE_VIEWS = $(BUILD)/bpr_engine/bpr_engine.lef $(BUILD)/bpr_engine/bpr_engine_ss.lib $(BUILD)/bpr_engine/bpr_engine_ff.lib

synth_outputs     = synth.v synchronizers.txt
floorplan_outputs = floorplan.odb floorplan.def floorplan_report.txt
place_outputs     = place.odb place.def place_report.txt scan_chains.txt
abstract_outputs  = bpr_engine.lef bpr_engine_ss.lib bpr_engine_tt.lib bpr_engine_ff.lib power_sources.toml

# ---- content stamps ---------------------------------------------------------

# A stage runs again only when the content of one of its inputs, or its
# command, has changed. Its stamp holds the sha256 of both and is written
# only after the stage has succeeded.
# $(call stage,LEVEL,STAGE,COMMAND)
define stage
	@mkdir -p $(BUILD)/$(1)
	@stamp=$(BUILD)/$(1)/$(2).sha256; \
	sum=$$( { sha256sum $($(2)_inputs) && echo '$(strip $(3))' && echo '$(TOOL_VERSIONS)'; } | sha256sum | cut -c1-64 ) || exit 1; \
	missing=0; for file in $(addprefix $(BUILD)/$(1)/,$($(2)_outputs)); do [ -e $$file ] || missing=1; done; \
	if [ $$missing -eq 0 ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  rm -f $$stamp; echo "$(1) $(2): running"; \
	  if $(3); then echo $$sum > $$stamp; echo "$(1) $(2): done"; \
	  else log=$$(ls -t $(BUILD)/$(1)/$(2)*.log | head -1); echo "$(1) $(2): failed, see $$log"; tail -n 20 $$log; exit 1; fi; \
	fi
endef

# ---- stages -----------------------------------------------------------------

.PHONY: synth floorplan place abstract eqcheck picture clean
synth floorplan place abstract eqcheck picture: %: $(LEVEL)-%

.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-eqcheck $(level)-picture)

$(foreach level,$(LEVELS),$(level)-synth): %-synth:
	$(call stage,$*,synth,$(call synth_run,$*))

$(foreach level,$(LEVELS),$(level)-floorplan): %-floorplan: %-synth
	$(call stage,$*,floorplan,$(call layout_run,$*,floorplan,flow/$*/floorplan.tcl))

$(foreach level,$(LEVELS),$(level)-place): %-place: %-floorplan
	$(call stage,$*,place,$(call layout_run,$*,place,flow/$*/place.tcl))

# The engine's abstract and timing views, which the top reads.
.PHONY: bpr_engine-abstract
bpr_engine-abstract: bpr_engine-place
	$(call stage,bpr_engine,abstract,VIEW_CORNER=ss $(call layout_run,bpr_engine,abstract_ss,flow/bpr_engine/abstract.tcl) && \
	  VIEW_CORNER=tt $(call layout_run,bpr_engine,abstract_tt,flow/bpr_engine/abstract.tcl) && \
	  VIEW_CORNER=ff $(call layout_run,bpr_engine,abstract_ff,flow/bpr_engine/abstract.tcl))

bpr_top-floorplan: bpr_engine-abstract

# ---- checks -----------------------------------------------------------------

# Proves the synthesized netlist, or the one that NETLIST names, equal to
# the RTL.
NETLIST ?=

$(foreach level,$(LEVELS),$(level)-eqcheck): %-eqcheck: %-synth
	$(call equivalence_run,$*,$(or $(NETLIST),$(BUILD)/$*/synth.v))

# Holds the placed design and the flow's settings to the floorplan and scan
# targets.
.PHONY: check-floorplan $(foreach level,$(LEVELS),$(level)-check-floorplan)
check-floorplan: $(LEVEL)-check-floorplan

$(foreach level,$(LEVELS),$(level)-check-floorplan): %-check-floorplan: %-place
	LEVEL=$* FLOORPLAN_DEF=$(BUILD)/$*/floorplan.def PLACED_DEF=$(BUILD)/$*/place.def ENGINE_BUILD_DIR=$(BUILD)/bpr_engine \
	openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|check_floorplan|Error)'

# ---- pictures ---------------------------------------------------------------

PICTURE_STAGE ?= place

$(foreach level,$(LEVELS),$(level)-picture): %-picture: %-place
	LEVEL=$* PICTURE_DEF=$(BUILD)/$*/$(PICTURE_STAGE).def PICTURE_PNG=$(BUILD)/$*/$(PICTURE_STAGE).png \
	ENGINE_BUILD_DIR=$(BUILD)/bpr_engine QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1
	@echo "$*: $(BUILD)/$*/$(PICTURE_STAGE).png"

# ---- cleaning ---------------------------------------------------------------

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# ---- sign-off groups --------------------------------------------------------

# Each run gets its own output folder, since a run empties its folder first.
# The engine's configuration reads the feed points that its abstract stage
# writes, so that stage comes first.
SIGNOFF_CONFIG_bpr_engine := signoff/bpr_engine.toml
SIGNOFF_CONFIG_bpr_top    := signoff/bpr_top.toml
FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: function early $(foreach level,$(LEVELS),$(level)-function $(level)-early)
function: $(foreach level,$(LEVELS),$(level)-function)
early: $(foreach level,$(LEVELS),$(level)-early)

$(foreach level,$(LEVELS),$(level)-function): %-function: bpr_engine-abstract
	signoff run $(SIGNOFF_CONFIG_$*) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/$*.function -j $(THREADS)

$(foreach level,$(LEVELS),$(level)-early): %-early: %-place
	signoff run $(SIGNOFF_CONFIG_$*) --early $(BUILD)/$*/place.def --out $(BUILD)/signoff/$*.early -j $(THREADS)

# ---- placed timing ----------------------------------------------------------

# The trial netlist is held to placed setup slack within 5% of the period.
PLACED_WNS_LIMIT_PS ?= -37.0

.PHONY: placed-timing $(foreach level,$(LEVELS),$(level)-placed-timing)
placed-timing: $(foreach level,$(LEVELS),$(level)-placed-timing)

$(foreach level,$(LEVELS),$(level)-placed-timing): %-placed-timing: %-place
	@wns=$$(awk '$$1 == "wns_ps" { print $$2 }' $(BUILD)/$*/place_report.txt); \
	  if [ -z "$$wns" ]; then echo "$*: no WNS in place_report.txt"; exit 1; fi; \
	  if awk -v wns=$$wns -v limit=$(PLACED_WNS_LIMIT_PS) 'BEGIN { exit !(wns >= limit) }'; then \
	    echo "$*: placed WNS $$wns ps, limit $(PLACED_WNS_LIMIT_PS) ps"; \
	  else echo "$*: placed WNS $$wns ps is below the limit of $(PLACED_WNS_LIMIT_PS) ps"; exit 1; fi

# ---- test -------------------------------------------------------------------

# What CI runs: both levels at full size as far as the flow goes, their
# constraints and taps, equivalence of the synthesized netlists, the
# floorplan targets, then the function checks of both levels.
.PHONY: test
test:
	$(MAKE) bpr_engine-place bpr_top-place
	$(MAKE) early
	$(MAKE) bpr_engine-eqcheck bpr_top-eqcheck
	$(MAKE) bpr_engine-check-floorplan bpr_top-check-floorplan
	$(MAKE) placed-timing
	$(MAKE) function
