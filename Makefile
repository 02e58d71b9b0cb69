# ----------------------------------------------------------------------------
# Makefile
# Synthesis and layout of both levels
# ----------------------------------------------------------------------------

LEVEL   ?= bpr_engine
LEVELS  := bpr_engine bpr_top
THREADS ?= 8
BUILD   ?= build

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk
include tools/equivalence.mk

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
                   flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(if $(filter bpr_top,$(1)),$(ENGINE_IDEAL_VIEWS))
place_inputs     = $(BUILD)/$(1)/floorplan.sha256 $(SDC_FILES_$(1)) $(FLOW_COMMON) flow/$(1)/place.tcl \
                   $(if $(filter bpr_top,$(1)),$(ENGINE_IDEAL_VIEWS))
cts_inputs       = $(BUILD)/$(1)/place.sha256 $(SDC_FILES_$(1)) $(FLOW_COMMON) flow/clock_tree.tcl flow/$(1)/cts.tcl \
                   $(if $(filter bpr_top,$(1)),$(ENGINE_VIEWS))
route_inputs     = $(BUILD)/$(1)/cts.sha256 $(SDC_FILES_$(1)) $(FLOW_COMMON) flow/clock_tree.tcl flow/$(1)/route.tcl \
                   $(if $(filter bpr_top,$(1)),$(ENGINE_VIEWS) flow/extract.tcl)
gds_inputs       = $(BUILD)/$(1)/route.sha256 flow/gds.py flow/kit.tcl $(if $(filter bpr_top,$(1)),$(BUILD)/bpr_engine/gds.sha256)
abstract_inputs  = $(BUILD)/$(1)/route.sha256 $(SDC_FILES_$(1)) $(FLOW_COMMON) flow/$(1)/abstract.tcl

ENGINE_VIEWS       = $(BUILD)/bpr_engine/bpr_engine.lef $(BUILD)/bpr_engine/bpr_engine_ss.lib $(BUILD)/bpr_engine/bpr_engine_ff.lib
ENGINE_IDEAL_VIEWS = $(BUILD)/bpr_engine/bpr_engine.lef $(BUILD)/bpr_engine/bpr_engine_ideal_ss.lib \
                     $(BUILD)/bpr_engine/bpr_engine_ideal_ff.lib

synth_outputs     = synth.v synchronizers.txt
floorplan_outputs = floorplan.odb floorplan.def floorplan_report.txt
place_outputs     = place.odb place.def place_report.txt scan_chains.txt
cts_outputs       = cts.odb cts.def cts_report.txt
route_outputs     = final.odb final.def final.spef route_report.txt
gds_outputs       = final.gds
abstract_outputs  = bpr_engine.lef bpr_engine_ss.lib bpr_engine_tt.lib bpr_engine_ff.lib power_sources.toml \
                    bpr_engine_ideal_ss.lib bpr_engine_ideal_ff.lib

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

.PHONY: synth floorplan place cts route gds abstract equivalence picture clean
synth floorplan place cts route gds abstract equivalence picture: %: $(LEVEL)-%

.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-cts $(level)-route $(level)-gds \
          $(level)-equivalence $(level)-picture)

$(foreach level,$(LEVELS),$(level)-synth): %-synth:
	$(call stage,$*,synth,$(call synth_run,$*))

$(foreach level,$(LEVELS),$(level)-floorplan): %-floorplan: %-synth
	$(call stage,$*,floorplan,$(call layout_run,$*,floorplan,flow/$*/floorplan.tcl))

$(foreach level,$(LEVELS),$(level)-place): %-place: %-floorplan
	$(call stage,$*,place,$(call layout_run,$*,place,flow/$*/place.tcl))

$(foreach level,$(LEVELS),$(level)-cts): %-cts: %-place
	$(call stage,$*,cts,$(call layout_run,$*,cts,flow/$*/cts.tcl))

$(foreach level,$(LEVELS),$(level)-route): %-route: %-cts
	$(call stage,$*,route,$(call layout_run,$*,route,flow/$*/route.tcl))

# The top's stream takes in the engine's own, and the SLVT layouts, which
# the last step of its routing may use.
GDS_LAYOUTS_bpr_engine := $(call kit_list,kit_cell_gds)
GDS_LAYOUTS_bpr_top    := $(call kit_list,kit_cell_gds {L R SL}) $(abspath $(BUILD)/bpr_engine/final.gds)
GDS_LEFS_bpr_engine    := $(call kit_list,kit_tech_lef) $(call kit_list,kit_cell_lef) $(call kit_list,kit_macro_lef bpr_engine)
GDS_LEFS_bpr_top       := $(call kit_list,kit_tech_lef) $(call kit_list,kit_cell_lef {L R SL}) $(call kit_list,kit_macro_lef bpr_top) \
                          $(abspath $(BUILD)/bpr_engine/bpr_engine.lef)

# $(call gds_run,LEVEL)
gds_run = klayout -zz -r flow/gds.py -rd routed=$(BUILD)/$(1)/final.def -rd out=$(BUILD)/$(1)/final.gds \
  -rd tech=$(call kit_list,kit_layer_map) -rd lefs="$(GDS_LEFS_$(1))" -rd layouts="$(GDS_LAYOUTS_$(1))" \
  -rd empty="$(call kit_list,set kit_empty_cells)" > $(BUILD)/$(1)/gds.log 2>&1

$(foreach level,$(LEVELS),$(level)-gds): %-gds: %-route
	$(call stage,$*,gds,$(call gds_run,$*))

bpr_top-gds: bpr_engine-gds

# The engine's abstract and timing views, which the top reads, come from the
# routed engine: one session for each corner and clock.
# $(call view_run,CORNER,CLOCK)
view_run = VIEW_CORNER=$(1) VIEW_CLOCK=$(2) $(call layout_run,bpr_engine,abstract_$(2)_$(1),flow/bpr_engine/abstract.tcl)

.PHONY: bpr_engine-abstract
bpr_engine-abstract: bpr_engine-route
	$(call stage,bpr_engine,abstract,$(call view_run,ss,propagated) && $(call view_run,tt,propagated) && \
	  $(call view_run,ff,propagated) && $(call view_run,ss,ideal) && $(call view_run,ff,ideal))

bpr_top-floorplan: bpr_engine-abstract

# The top's own abstract, timing views and resolved constraints, for
# hand-off: one session for each corner, and one with the slow and the fast
# corner for the resolved constraints of both modes.
views_inputs  = $(BUILD)/$(1)/route.sha256 $(SDC_FILES_$(1)) $(FLOW_COMMON) flow/$(1)/abstract.tcl $(ENGINE_VIEWS) $(BUILD)/bpr_engine/bpr_engine_tt.lib
views_outputs = bpr_top.lef bpr_top_ss.lib bpr_top_tt.lib bpr_top_ff.lib bpr_top_final.sdc bpr_top_final.shift.sdc

top_view_run = VIEW_CORNER=$(1) $(call layout_run,bpr_top,views_$(1),flow/bpr_top/abstract.tcl)

.PHONY: bpr_top-views
bpr_top-views: bpr_top-route
	$(call stage,bpr_top,views,$(call top_view_run,ss) && $(call top_view_run,tt) && $(call top_view_run,ff) && \
	  $(call top_view_run,constraints))

# ---- checks -----------------------------------------------------------------

# Proves the synthesized netlist, or the one that NETLIST names, equal to
# the RTL.
NETLIST ?=

$(foreach level,$(LEVELS),$(level)-equivalence): %-equivalence: %-synth
	$(call equivalence_run,$*,$(or $(NETLIST),$(BUILD)/$*/synth.v))

# Proves the netlist of the level's final.def, of the DEF that FINAL_DEF
# names, or NETLIST equal to the RTL. It reads what exists and builds
# nothing. The scan outputs are taken off both sides, because the chains
# are stitched only in the layout. Every flavour is read, since timing
# repair may bring in SLVT cells.
FINAL_DEF ?=

final_def     = $(or $(FINAL_DEF),$(BUILD)/$(1)/final.def)
final_netlist = $(or $(NETLIST),$(call CHECK_DIR,$(1))/equivalence/$(1).v)

.PHONY: equivalence-final $(foreach level,$(LEVELS),$(level)-equivalence-final)
equivalence-final: $(LEVEL)-equivalence-final

$(foreach level,$(LEVELS),$(level)-equivalence-final): EQ_FLAVOURS = L R SL
$(foreach level,$(LEVELS),$(level)-equivalence-final): %-equivalence-final:
	$(if $(NETLIST),$(call need_file,$(NETLIST)),$(call need_file,$(call final_def,$*)))
	$(if $(NETLIST),,@rm -rf $(call CHECK_DIR,$*)/equivalence && mkdir -p $(call CHECK_DIR,$*)/equivalence)
	$(if $(NETLIST),,$(call write_netlist,$*,$(call final_def,$*),$(call final_netlist,$*)))
	$(call equivalence_run,$*,$(call final_netlist,$*),final,scan_out)

# Holds the placed design and the flow's settings to the floorplan and scan
# targets.
.PHONY: check-floorplan $(foreach level,$(LEVELS),$(level)-check-floorplan)
check-floorplan: $(LEVEL)-check-floorplan

$(foreach level,$(LEVELS),$(level)-check-floorplan): %-check-floorplan: %-place
	LEVEL=$* FLOORPLAN_DEF=$(BUILD)/$*/floorplan.def PLACED_DEF=$(BUILD)/$*/place.def ENGINE_BUILD_DIR=$(BUILD)/bpr_engine \
	openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|check_floorplan|Error)'

# The same targets on the routed layouts.
.PHONY: check-floorplan-final $(foreach level,$(LEVELS),$(level)-check-floorplan-final)
check-floorplan-final: $(foreach level,$(LEVELS),$(level)-check-floorplan-final)

$(foreach level,$(LEVELS),$(level)-check-floorplan-final): %-check-floorplan-final:
	$(call need_file,$(BUILD)/$*/final.def)
	LEVEL=$* FLOORPLAN_DEF=$(BUILD)/$*/floorplan.def PLACED_DEF=$(BUILD)/$*/final.def ENGINE_BUILD_DIR=$(BUILD)/bpr_engine \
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
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function early $(foreach level,$(LEVELS),$(level)-function $(level)-early)
function: $(foreach level,$(LEVELS),$(level)-function)
early: $(foreach level,$(LEVELS),$(level)-early)

$(foreach level,$(LEVELS),$(level)-function): %-function: bpr_engine-abstract
	signoff run $(SIGNOFF_CONFIG_$*) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/$*.function -j $(THREADS)

$(foreach level,$(LEVELS),$(level)-early): %-early: %-place
	signoff run $(SIGNOFF_CONFIG_$*) --early $(BUILD)/$*/place.def --out $(BUILD)/signoff/$*.early -j $(THREADS)

# ---- placed timing ----------------------------------------------------------

# The trial netlist is held to placed setup slack within 5% of the period. A
# miss passes only while signoff/pending lists it under placed_timing/LEVEL,
# and such a row must go once the level meets the limit.
PLACED_WNS_LIMIT_PS ?= -37.0

.PHONY: placed-timing $(foreach level,$(LEVELS),$(level)-placed-timing)
placed-timing: $(foreach level,$(LEVELS),$(level)-placed-timing)

$(foreach level,$(LEVELS),$(level)-placed-timing): %-placed-timing: %-place
	@wns=$$(awk '$$1 == "wns_ps" { print $$2 }' $(BUILD)/$*/place_report.txt); \
	  if [ -z "$$wns" ]; then echo "$*: no WNS in place_report.txt"; exit 1; fi; \
	  listed=$$(awk '$$1 == "placed_timing/$*" { print "yes" }' signoff/pending); \
	  if awk -v wns=$$wns -v limit=$(PLACED_WNS_LIMIT_PS) 'BEGIN { exit !(wns >= limit) }'; then \
	    echo "$*: placed WNS $$wns ps, limit $(PLACED_WNS_LIMIT_PS) ps"; \
	    if [ -n "$$listed" ]; then echo "$*: remove placed_timing/$* from signoff/pending"; exit 1; fi; \
	  elif [ -n "$$listed" ]; then echo "$*: placed WNS $$wns ps misses $(PLACED_WNS_LIMIT_PS) ps, listed in signoff/pending"; \
	  else echo "$*: placed WNS $$wns ps is below the limit of $(PLACED_WNS_LIMIT_PS) ps"; exit 1; fi

# ---- scan, reset and SLVT checks --------------------------------------------

# Each check reads what exists and builds nothing. The layout checks take the
# furthest stage whose DEF is newer than the stage before it, the stage that
# CHECK_STAGE names (place, cts or final), or the DEF that CHECK_DEF names.
# NETLIST replaces the level's netlist, and ENGINE_NETLIST the engines'
# netlist at the top, whose engines otherwise come from their furthest
# stage. Each result is written to build/LEVEL/scan_shift.txt, xcheck.txt
# or slvt.txt.
CHECK_STAGE    ?=
CHECK_DEF      ?=
ENGINE_NETLIST ?=
SLVT_LIMIT     ?= 35
SLVT_PLAN      ?= 15

CHECK_DIR = $(BUILD)/$(1)/checks

latest_stage = $(shell stage=place; for next in cts final; do \
  if [ $(BUILD)/$(1)/$$next.def -nt $(BUILD)/$(1)/$$stage.def ]; then stage=$$next; fi; done; echo $$stage)
latest_def = $(BUILD)/$(1)/$(call latest_stage,$(1)).def
check_def  = $(or $(CHECK_DEF),$(if $(CHECK_STAGE),$(BUILD)/$(1)/$(CHECK_STAGE).def,$(call latest_def,$(1))))

MACRO_MODELS_bpr_engine := $(foreach macro,$(call kit_list,set kit_macros(bpr_engine)),rtl/macros/$(macro).sv)
MACRO_MODELS_bpr_top    := $(MACRO_MODELS_bpr_engine) \
                           $(foreach macro,$(call kit_list,set kit_macros(bpr_top)),rtl/macros/$(macro).sv)

# $(call need_file,FILE)
need_file = @if [ ! -f $(1) ]; then echo "$(1) is missing"; exit 1; fi

# $(call write_netlist,LEVEL,DEF,NETLIST)
write_netlist = LEVEL=$(1) NETLIST_DEF=$(2) NETLIST_OUT=$(3) ENGINE_BUILD_DIR=$(BUILD)/bpr_engine \
  openroad -exit -no_init scripts/write_netlist.tcl > $(basename $(3)).log 2>&1

.PHONY: checks $(foreach level,$(LEVELS),$(level)-scan-shift $(level)-xcheck $(level)-slvt)
checks: $(foreach level,$(LEVELS),$(level)-scan-shift $(level)-xcheck $(level)-slvt)

# Shifts a random pattern through every chain of the stage's netlist with
# scan_en high. At the top the engines run as their own netlists.
SHIFT_DIR = $(call CHECK_DIR,$(1))/scan_shift

shift_netlist        = $(or $(NETLIST),$(call SHIFT_DIR,$(1))/$(1).v)
shift_engine_netlist = $(or $(ENGINE_NETLIST),$(call SHIFT_DIR,bpr_top)/bpr_engine.v)
shift_block_bpr_top  = --block bpr_engine --block-chains $(BUILD)/bpr_engine/scan_chains.txt

$(foreach level,$(LEVELS),$(level)-scan-shift): %-scan-shift:
	@rm -rf $(BUILD)/$*/scan_shift.txt $(call SHIFT_DIR,$*) && mkdir -p $(call SHIFT_DIR,$*)
	$(call need_file,$(BUILD)/$*/scan_chains.txt)
	$(if $(NETLIST),,$(call need_file,$(call check_def,$*)))
	$(if $(NETLIST),,$(call write_netlist,$*,$(call check_def,$*),$(call shift_netlist,$*)))
	$(if $(filter bpr_top,$*),$(if $(ENGINE_NETLIST),,$(call need_file,$(call latest_def,bpr_engine))))
	$(if $(filter bpr_top,$*),$(if $(ENGINE_NETLIST),,$(call write_netlist,bpr_engine,$(call latest_def,bpr_engine),$(call shift_engine_netlist))))
	python3 scripts/gate_models.py $(call CHECK_DIR,$*)/cells.v
	python3 scripts/scan_shift.py bench --level $* --netlist $(call shift_netlist,$*) --chains $(BUILD)/$*/scan_chains.txt \
	  $(shift_block_$*) --clocks $(CLOCKS_$*) --out $(call SHIFT_DIR,$*)
	$(call netlist_sim_run,scan_shift_bench,$(call CHECK_DIR,$*)/cells.v $(MACRO_MODELS_$*) \
	  $(if $(filter bpr_top,$*),$(call shift_engine_netlist)) $(call shift_netlist,$*) $(call SHIFT_DIR,$*)/bench.sv,$(call SHIFT_DIR,$*)/sim.log)
	python3 scripts/scan_shift.py judge --level $* --out $(call SHIFT_DIR,$*) --result $(BUILD)/$*/scan_shift.txt \
	  --source "$(or $(NETLIST),$(call check_def,$*))$(if $(filter bpr_top,$*), with engines from $(or $(ENGINE_NETLIST),$(call latest_def,bpr_engine)))"

# Runs the synthesized netlist, or NETLIST, from all-X with the resets low
# and then released, and fails on any X or Z on a control output once the
# resets have passed their synchronizers. Qualifiers and data are listed
# but not judged. Clock periods are in ns.
XCHECK_DIR = $(call CHECK_DIR,$(1))/xcheck

XCHECK_CLOCKS_bpr_engine   := clk=2
XCHECK_CLOCKS_bpr_top      := clk=2 pclk=10
XCHECK_RESETS_bpr_engine   := rst_n
XCHECK_RESETS_bpr_top      := rst_n presetn
XCHECK_CONTROLS_bpr_engine := desc_ready cost_valid done_valid busy buf_busy
XCHECK_CONTROLS_bpr_top    := cand_ready ref_ready src_ready res_valid apb_pready apb_pslverr

xcheck_netlist        = $(or $(NETLIST),$(BUILD)/$(1)/synth.v)
xcheck_engine_netlist = $(or $(ENGINE_NETLIST),$(BUILD)/bpr_engine/synth.v)

$(foreach level,$(LEVELS),$(level)-xcheck): %-xcheck:
	@rm -rf $(BUILD)/$*/xcheck.txt $(call XCHECK_DIR,$*) && mkdir -p $(call XCHECK_DIR,$*)
	$(call need_file,$(call xcheck_netlist,$*))
	$(if $(filter bpr_top,$*),$(call need_file,$(call xcheck_engine_netlist)))
	python3 scripts/gate_models.py $(call CHECK_DIR,$*)/cells.v
	python3 scripts/reset_check.py bench --level $* --netlist $(call xcheck_netlist,$*) --clocks $(XCHECK_CLOCKS_$*) \
	  --resets $(XCHECK_RESETS_$*) --controls $(XCHECK_CONTROLS_$*) --out $(call XCHECK_DIR,$*)
	$(call netlist_sim_run,reset_check_bench,$(call CHECK_DIR,$*)/cells.v $(MACRO_MODELS_$*) \
	  $(if $(filter bpr_top,$*),$(call xcheck_engine_netlist)) $(call xcheck_netlist,$*) $(call XCHECK_DIR,$*)/bench.sv,$(call XCHECK_DIR,$*)/sim.log)
	python3 scripts/reset_check.py judge --level $* --out $(call XCHECK_DIR,$*) --result $(BUILD)/$*/xcheck.txt \
	  --source "$(call xcheck_netlist,$*)$(if $(filter bpr_top,$*), with engines from $(call xcheck_engine_netlist))"

# Share of SLVT cells among the standard cells of the stage's DEF, or of
# NETLIST, against the limit and the base revision's plan (in percent).
$(foreach level,$(LEVELS),$(level)-slvt): %-slvt:
	@rm -f $(BUILD)/$*/slvt.txt
	$(call need_file,$(or $(NETLIST),$(call check_def,$*)))
	python3 scripts/slvt_share.py --level $* --layout $(or $(NETLIST),$(call check_def,$*)) \
	  --limit $(SLVT_LIMIT) --plan $(SLVT_PLAN) --result $(BUILD)/$*/slvt.txt

# ---- flat timing ------------------------------------------------------------

# Times the routed top with each engine as its own netlist and parasitics,
# in both modes at SS and FF, and writes build/flat_timing.txt. It reads what
# exists and builds nothing. Register paths are judged with the constraints
# as read flat. Port paths are judged against the reference of the top's
# resolved hand-off constraints of each mode (from bpr_top-views), and input
# hold and output setup with the constraints as read flat too. The FLAT_
# variables take another layout, and NETLIST and ENGINE_NETLIST replace the
# netlists written from it. Negative slack fails unless signoff/pending
# lists it under a flat_timing/ key.
FLAT_DIR                = $(BUILD)/flat_timing
FLAT_TOP_DEF           ?= $(BUILD)/bpr_top/final.def
FLAT_TOP_SPEF          ?= $(BUILD)/bpr_top/final.spef
FLAT_ENGINE_DEF        ?= $(BUILD)/bpr_engine/final.def
FLAT_ENGINE_SPEF       ?= $(BUILD)/bpr_engine/final.spef
FLAT_HANDOFF_SDC       ?= $(BUILD)/bpr_top/bpr_top_final.sdc
FLAT_HANDOFF_SHIFT_SDC ?= $(BUILD)/bpr_top/bpr_top_final.shift.sdc
FLAT_PENDING           ?= signoff/pending

flat_netlist        = $(or $(NETLIST),$(FLAT_DIR)/bpr_top.v)
flat_engine_netlist = $(or $(ENGINE_NETLIST),$(FLAT_DIR)/bpr_engine.v)

.PHONY: flat-timing
flat-timing:
	@rm -rf $(BUILD)/flat_timing.txt $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(if $(NETLIST),,$(call need_file,$(FLAT_TOP_DEF)))
	$(if $(ENGINE_NETLIST),,$(call need_file,$(FLAT_ENGINE_DEF)))
	$(call need_file,$(FLAT_HANDOFF_SDC))
	$(call need_file,$(FLAT_HANDOFF_SHIFT_SDC))
	$(if $(NETLIST),,$(call write_netlist,bpr_top,$(FLAT_TOP_DEF),$(call flat_netlist)))
	$(if $(ENGINE_NETLIST),,$(call write_netlist,bpr_engine,$(FLAT_ENGINE_DEF),$(call flat_engine_netlist)))
	FLAT_TOP_NETLIST=$(call flat_netlist) FLAT_ENGINE_NETLIST=$(call flat_engine_netlist) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) FLAT_PENDING=$(FLAT_PENDING) \
	FLAT_HANDOFF_SDC=$(FLAT_HANDOFF_SDC) FLAT_HANDOFF_SHIFT_SDC=$(FLAT_HANDOFF_SHIFT_SDC) \
	FLAT_RESULT=$(BUILD)/flat_timing.txt FLAT_REPORT_DIR=$(FLAT_DIR) \
	$(LAYOUT) -exit -no_init -threads $(THREADS) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_timing.log 2>&1; status=$$?; \
	  awk '/^mode .* result$$/ { table = 1 } /^$$/ { table = 0 } table' $(BUILD)/flat_timing.txt; \
	  grep -E '^(error|failure|result) ' $(BUILD)/flat_timing.txt || \
	  tail -n 12 $(FLAT_DIR)/flat_timing.log; \
	  if [ $$status -ne 0 ] || grep -q '^\[ERROR' $(FLAT_DIR)/flat_timing.log; then \
	    echo "flat timing failed, see $(FLAT_DIR)/flat_timing.log"; exit 1; fi

# ---- own checks on their cases -----------------------------------------------

# The ECO cell count and the SLVT share run on small layouts written for them
# in tests/cases. Each good case must pass and each bad one must fail with
# its verdict printed; a script that stops without a verdict fails here.
CASES    := tests/cases
CASE_DIR  = $(BUILD)/cases

# $(call case_run,EXPECT,NAME,COMMAND)
case_run = $(2)() { $(3) --result $(CASE_DIR)/$(2).txt; }; expect $(1) $(2)

.PHONY: check-cases
check-cases:
	@rm -rf $(CASE_DIR) && mkdir -p $(CASE_DIR); failed=0; \
	expect() { "$$2" > $(CASE_DIR)/$$2.log 2>&1; status=$$?; verdict=$$(awk '$$1 == "result" { print $$2 }' $(CASE_DIR)/$$2.log); \
	  case "$$1:$$status:$$verdict" in \
	    pass:0:PASS|fail:1:FAIL) echo "case $$2: $$verdict as expected" ;; \
	    *) echo "case $$2: expected $$1, exit $$status, verdict '$$verdict'"; failed=1 ;; \
	  esac; }; \
	$(call case_run,pass,eco_count_limit,python3 scripts/eco_count.py --round case --start $(CASES)/eco_count/start.def --end $(CASES)/eco_count/end_limit.def); \
	$(call case_run,fail,eco_count_over,python3 scripts/eco_count.py --round case --start $(CASES)/eco_count/start.def --end $(CASES)/eco_count/end_over.def); \
	$(call case_run,fail,eco_count_tap_moved,python3 scripts/eco_count.py --round case --start $(CASES)/eco_count/start.def --end $(CASES)/eco_count/end_tap_moved.def); \
	$(call case_run,fail,eco_count_removed,python3 scripts/eco_count.py --round case --start $(CASES)/eco_count/start.def --end $(CASES)/eco_count/end_removed.def); \
	$(call case_run,pass,slvt_share_within,python3 scripts/slvt_share.py --level case --layout $(CASES)/slvt_share/within.def); \
	$(call case_run,fail,slvt_share_over,python3 scripts/slvt_share.py --level case --layout $(CASES)/slvt_share/over.def); \
	[ $$failed -eq 0 ]

# ---- test -------------------------------------------------------------------

# What CI runs: both levels at full size to GDS, their constraints and taps,
# equivalence of the synthesized netlists, the floorplan targets on the
# placed layouts, the route audit of both levels, equivalence of the routed
# netlists, the floorplan targets on the routed layouts, the scan, reset and
# SLVT checks, then the function checks of both levels.
.PHONY: test
test:
	$(MAKE) check-cases
	$(MAKE) bpr_engine-gds bpr_top-gds
	$(MAKE) early
	$(MAKE) bpr_engine-equivalence bpr_top-equivalence
	$(MAKE) bpr_engine-check-floorplan bpr_top-check-floorplan
	$(MAKE) placed-timing
	$(MAKE) audit
	$(MAKE) bpr_engine-equivalence-final bpr_top-equivalence-final
	$(MAKE) check-floorplan-final
	$(MAKE) checks
	$(MAKE) function

# ---- routed report ----------------------------------------------------------

# A routed level has no router DRC marker, no antenna violation and no
# negative setup or hold slack in its route report.
.PHONY: $(foreach level,$(LEVELS),$(level)-routed)
$(foreach level,$(LEVELS),$(level)-routed): %-routed: %-route
	@awk '$$1 == "router_drc" { drc = $$2; seen++ } $$1 == "antennas" { ant = $$2; seen++ } \
	  $$1 == "worst_ps" { setup = $$2; seen++ } $$1 == "hold_worst_ps" { hold = $$2; seen++ } \
	  END { if (seen != 4) { print "$*: route report incomplete"; exit 1 } \
	        printf "$*: router DRC %d, antennas %d, setup %.1f ps, hold %.1f ps\n", drc, ant, setup, hold; \
	        exit !(drc == 0 && ant == 0 && setup >= 0 && hold >= 0) }' $(BUILD)/$*/route_report.txt

# ---- route audit ------------------------------------------------------------

# Counts the faults of a routed level: unconstrained endpoints, constraint
# queries that match nothing, constraints left empty, setup slack at SS and
# hold slack at FF, each in both modes, and illegal macros, instances off the
# supply nets, unrouted signal nets and router DRC markers. It reads
# build/LEVEL/final.odb, or the database or DEF that AUDIT_DB names, with the
# SPEF beside it or AUDIT_SPEF, and builds nothing. AUDIT_SDC and
# AUDIT_SHIFT_SDC replace the constraints of the two modes. The counts go to
# build/LEVEL/audit.txt. A nonzero count fails unless signoff/pending lists it
# as audit/LEVEL/NAME, and a listed count that has come back to zero fails
# until its row goes. Unconstrained endpoints that the audit accepts by their
# fan-in (unloaded inputs, scan chain heads in functional mode, asynchronous
# inputs) are counted apart in AUDIT_NOTES, which must be present and numeric
# but are not judged.
AUDIT_DB        ?=
AUDIT_SPEF      ?=
AUDIT_SDC       ?=
AUDIT_SHIFT_SDC ?=
AUDIT_PENDING   ?= signoff/pending
AUDIT_HOOKS     ?= tools/audit_hooks.tcl

AUDIT_MODES   := func shift
AUDIT_FIGURES := illegal_macros unconnected_supply unrouted_nets router_drc \
  $(foreach mode,$(AUDIT_MODES),unmatched_queries_$(mode) empty_constraints_$(mode) \
    unconstrained_endpoints_$(mode) setup_wns_ps_$(mode) hold_wns_ps_$(mode))
AUDIT_NOTES   := $(foreach mode,$(AUDIT_MODES),accepted_endpoints_$(mode))

audit_db        = $(or $(AUDIT_DB),$(BUILD)/$(1)/final.odb)
audit_sdc_func  = $(or $(AUDIT_SDC),constraints/$(1).sdc)
audit_sdc_shift = $(or $(AUDIT_SHIFT_SDC),constraints/$(1).shift.sdc)

# Each mode is read in a session of its own, so that no constraint of one
# reaches the other. The structure is checked in the first.
# $(call audit_run,LEVEL,MODE,STRUCTURE)
audit_run = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) ENGINE_BUILD_DIR=$(BUILD)/bpr_engine AUDIT_HOOKS=$(AUDIT_HOOKS) \
  AUDIT_DB=$(call audit_db,$(1)) AUDIT_SPEF=$(AUDIT_SPEF) AUDIT_MODE=$(2) AUDIT_SDC=$(call audit_sdc_$(2),$(1)) \
  AUDIT_STRUCTURE=$(3) AUDIT_OUT=$(BUILD)/$(1)/audit_$(2).txt \
  $(LAYOUT) -exit -no_init -threads $(THREADS) scripts/route_audit.tcl > $(BUILD)/$(1)/audit_$(2).log 2>&1

# ---- cell breakdown ---------------------------------------------------------

# Routed cells by kind (logic, registers, repair and hold buffers, repeaters,
# clock, tie) into build/LEVEL/cells.txt.
.PHONY: cells $(foreach level,$(LEVELS),$(level)-cells)
cells: $(foreach level,$(LEVELS),$(level)-cells)

$(foreach level,$(LEVELS),$(level)-cells): %-cells:
	$(call need_file,$(BUILD)/$*/final.odb)
	@BREAKDOWN_DB=$(BUILD)/$*/final.odb BREAKDOWN_OUT=$(BUILD)/$*/cells.txt \
	  $(LAYOUT) -exit -no_init -threads 1 scripts/cell_breakdown.tcl > $(BUILD)/$*/cells.log 2>&1 || \
	  { echo "$*: cell breakdown failed, see $(BUILD)/$*/cells.log"; tail -n 12 $(BUILD)/$*/cells.log; exit 1; }
	@cat $(BUILD)/$*/cells.txt

.PHONY: audit $(foreach level,$(LEVELS),$(level)-audit)
audit: $(foreach level,$(LEVELS),$(level)-audit)

$(foreach level,$(LEVELS),$(level)-audit): %-audit:
	@rm -f $(BUILD)/$*/audit.txt $(foreach mode,$(AUDIT_MODES),$(BUILD)/$*/audit_$(mode).txt)
	$(call need_file,$(call audit_db,$*))
	$(call need_file,$(AUDIT_PENDING))
	@$(foreach mode,$(AUDIT_MODES),$(call audit_run,$*,$(mode),$(if $(filter func,$(mode)),1,0)) || \
	  { echo "$*: audit of $(mode) mode failed, see $(BUILD)/$*/audit_$(mode).log"; tail -n 12 $(BUILD)/$*/audit_$(mode).log; exit 1; };)
	@cat $(foreach mode,$(AUDIT_MODES),$(BUILD)/$*/audit_$(mode).txt) > $(BUILD)/$*/audit.txt
	@echo "$*: audit of $(call audit_db,$*)"
	@awk -v level=$* -v figures="$(AUDIT_FIGURES)" -v notes="$(AUDIT_NOTES)" ' \
	  FILENAME == ARGV[1] { if (index($$1, "audit/" level "/") == 1) listed[substr($$1, length(level) + 8)] = 1; next } \
	  NF != 2 || $$2 !~ /^-?[0-9]+(\.[0-9]+)?$$/ { print level ": unreadable audit line: " $$0; failed = 1; next } \
	  { value[$$1] = $$2 } \
	  END { \
	    count = split(figures, names, " "); \
	    for (i = 1; i <= count; i++) { \
	      name = names[i]; known[name] = 1; \
	      if (!(name in value)) { printf "%s: %-30s missing\n", level, name; failed = 1 } \
	      else if (value[name] != 0 && (name in listed)) printf "%s: %-30s %s, listed in signoff/pending\n", level, name, value[name]; \
	      else if (value[name] != 0) { printf "%s: %-30s %s FAIL\n", level, name, value[name]; failed = 1 } \
	      else if (name in listed) { printf "%s: %-30s 0, remove audit/%s/%s from signoff/pending\n", level, name, level, name; failed = 1 } \
	      else printf "%s: %-30s %s\n", level, name, value[name]; \
	    } \
	    count = split(notes, names, " "); \
	    for (i = 1; i <= count; i++) { \
	      name = names[i]; noted[name] = 1; \
	      if (!(name in value)) { printf "%s: %-30s missing\n", level, name; failed = 1 } \
	      else printf "%s: %-30s %s, not judged\n", level, name, value[name]; \
	    } \
	    for (name in value) if (!(name in known) && !(name in noted)) { print level ": unknown audit figure " name; failed = 1 } \
	    for (name in listed) if (!(name in known)) { print level ": signoff/pending lists audit/" level "/" name ", which the audit does not judge"; failed = 1 } \
	    exit failed }' $(AUDIT_PENDING) $(BUILD)/$*/audit.txt

# ---- hand-off ---------------------------------------------------------------

# The views that chip integration takes, gathered in build/handoff with their
# checksums, one folder per revision: base (741 ps) and bin714 (the ECO
# revision at 714 ps). Each holds, for the top and the engine, the GDS, the
# abstract, a timing view for each corner, the netlist and the parasitics;
# the top's resolved constraints of both modes; and in sdc/ the constraints
# of both modes and levels as the flow reads them (the bin's at
# clk_period = 714).
HANDOFF_DIR = $(BUILD)/handoff

# $(call handoff_revision,FOLDER,TOP_DIR,ENGINE_DIR,PERIOD)
define handoff_revision
	@mkdir -p $(1)/sdc
	$(call write_netlist,bpr_top,$(2)/final.def,$(1)/bpr_top.v)
	$(call write_netlist,bpr_engine,$(3)/final.def,$(1)/bpr_engine.v)
	cp $(2)/final.gds $(1)/bpr_top.gds
	cp $(3)/final.gds $(1)/bpr_engine.gds
	cp $(2)/bpr_top.lef $(2)/bpr_top_ss.lib $(2)/bpr_top_tt.lib $(2)/bpr_top_ff.lib $(1)/
	cp $(3)/bpr_engine.lef $(3)/bpr_engine_ss.lib $(3)/bpr_engine_tt.lib $(3)/bpr_engine_ff.lib $(1)/
	cp $(2)/bpr_top_final.sdc $(1)/bpr_top.func.sdc
	cp $(2)/bpr_top_final.shift.sdc $(1)/bpr_top.shift.sdc
	cp $(2)/final.spef $(1)/bpr_top.spef
	cp $(3)/final.spef $(1)/bpr_engine.spef
	cp constraints/bpr_top.sdc constraints/bpr_top.shift.sdc constraints/bpr_engine.sdc \
	  constraints/bpr_engine.shift.sdc constraints/ports.sdc $(1)/sdc/
	echo "set clk_period $(4)" > $(1)/sdc/period.sdc
	@rm -f $(1)/*.log
	cd $(1) && sha256sum $$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS
endef

.PHONY: handoff
handoff: bpr_top-gds bpr_top-views bpr_top-eco
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	$(call handoff_revision,$(HANDOFF_DIR)/base,$(BUILD)/bpr_top,$(BUILD)/bpr_engine,741.0)
	$(call handoff_revision,$(HANDOFF_DIR)/bin714,$(BUILD)/bpr_top_eco,$(BUILD)/bpr_engine_eco,714.0)
	@echo "hand-off views in $(HANDOFF_DIR):"; cat $(HANDOFF_DIR)/base/SHA256SUMS $(HANDOFF_DIR)/bin714/SHA256SUMS

# ---- sign-off ---------------------------------------------------------------

# Rebuilds both levels to GDS and the ECO rounds of the 714 ps bin, gathers
# the hand-off views, runs the project's own scripts, and then the sign-off
# command whole on all four configurations: base and bin of each level. Every
# step runs, and the target fails at the end if any step failed; a sign-off
# run passes only if its last line is SIGNOFF PASS. Each run writes to its own
# folder under build/signoff and its output to build/signoff/NAME.log. The
# two engine runs go side by side and the top runs one at a time, since two
# top runs together ran out of memory on a 47 GB machine. Each run takes
# SIGNOFF_THREADS, which changes no result. SIGNOFF_FLAGS adds options to
# every run: 'make release' is 'make signoff' with the release bars
# (--release), under which nothing may be open.
SIGNOFF_THREADS ?= 7
SIGNOFF_FLAGS   ?=
SIGNOFF_BUILD    = bpr_engine-gds bpr_top-gds bpr_top-views bpr_engine-eco bpr_top-eco
SIGNOFF_CHECKS   = checks flat-timing check-floorplan-final audit bpr_engine-eco-check bpr_top-eco-check handoff
SIGNOFF_PAIRED   = bpr_engine-signoff bpr_engine-eco-signoff
SIGNOFF_ALONE    = bpr_top-signoff bpr_top-eco-signoff
SIGNOFF_RUNS     = $(SIGNOFF_PAIRED) $(SIGNOFF_ALONE)

SIGNOFF_CONFIG_bpr_engine-signoff     := signoff/bpr_engine.toml
SIGNOFF_CONFIG_bpr_top-signoff        := signoff/bpr_top.toml
SIGNOFF_CONFIG_bpr_engine-eco-signoff := signoff/bpr_engine_eco.toml
SIGNOFF_CONFIG_bpr_top-eco-signoff    := signoff/bpr_top_eco.toml
SIGNOFF_OUT_bpr_engine-signoff        := bpr_engine
SIGNOFF_OUT_bpr_top-signoff           := bpr_top
SIGNOFF_OUT_bpr_engine-eco-signoff    := eco_engine
SIGNOFF_OUT_bpr_top-eco-signoff       := eco_top

# $(call signoff_run,TARGET)
signoff_run = mkdir -p $(BUILD)/signoff && \
  signoff run $(SIGNOFF_CONFIG_$(1)) --out $(BUILD)/signoff/$(SIGNOFF_OUT_$(1)) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
    > $(BUILD)/signoff/$(SIGNOFF_OUT_$(1)).log 2>&1; status=$$?; \
  verdict=$$(tail -n 1 $(BUILD)/signoff/$(SIGNOFF_OUT_$(1)).log); \
  echo "$(SIGNOFF_CONFIG_$(1))$(if $(SIGNOFF_FLAGS), $(SIGNOFF_FLAGS)): $$verdict (exit $$status), see $(BUILD)/signoff/$(SIGNOFF_OUT_$(1)).log"; \
  [ $$status -eq 0 ] && [ "$${verdict%% *}" = "SIGNOFF" ] && [ "$$(echo $$verdict | cut -d' ' -f2)" = "PASS" ]

.PHONY: signoff release $(SIGNOFF_RUNS)
signoff:
	$(MAKE) $(SIGNOFF_BUILD)
	@failed=""; for step in $(SIGNOFF_CHECKS); do \
	  echo "==== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  echo "==== sign-off runs: $(SIGNOFF_PAIRED)"; \
	  $(MAKE) --no-print-directory -k -j 2 $(SIGNOFF_PAIRED) || failed="$$failed engine-sign-off"; \
	  for step in $(SIGNOFF_ALONE); do \
	  echo "==== sign-off run: $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

bpr_engine-signoff bpr_top-signoff: %-signoff: %-gds
	@$(call signoff_run,$@)

bpr_engine-eco-signoff bpr_top-eco-signoff: %-eco-signoff: %-eco
	@$(call signoff_run,$@)

# ---- timing ECO -------------------------------------------------------------

# The 714 ps bin of each level comes from timing ECO rounds on the routed
# database of the 741 ps base, which stays as it is. Each round starts from
# the one before it, the first from the base, and the last writes final.*
# into build/LEVEL_eco. A round passes only if it touched at most ECO_LIMIT
# percent of the cells it started from. The rounds and their checks run at a
# thread count of their own, so that a round repeats exactly and the base's
# stamps still hold. The top's rounds time the engines by the views of the
# engine's last round, and its stream takes in the engine's.
ECO_LEVELS  := bpr_engine bpr_top
ECO_ROUNDS  := 1
ECO_THREADS := 3
ECO_LIMIT   := 4

eco_dir = $(BUILD)/$(1)_eco

eco_engine_dir_bpr_engine = $(BUILD)/bpr_engine
eco_engine_dir_bpr_top    = $(BUILD)/bpr_engine_eco

eco_round_after_bpr_top = bpr_engine-eco-views
eco_round_extra_bpr_top = $(BUILD)/bpr_engine_eco/eco_views.sha256 flow/extract.tcl
eco_views_extra_bpr_top = $(BUILD)/bpr_engine_eco/eco_views.sha256 flow/bpr_top/abstract.tcl
eco_gds_after_bpr_top   = bpr_engine-eco-gds
eco_gds_extra_bpr_top   = $(BUILD)/bpr_engine_eco/eco_gds.sha256

eco_last     = $(lastword $(ECO_ROUNDS))
eco_previous = $(word $(1),0 $(ECO_ROUNDS))
eco_out      = $(if $(filter $(1),$(eco_last)),final,round$(1))

# Start, prerequisite and stamp of a round: $(call eco_start,LEVEL,ROUND)
eco_start = $(if $(filter 1,$(2)),$(BUILD)/$(1)/final,$(call eco_dir,$(1))/$(call eco_out,$(call eco_previous,$(2))))
eco_after = $(if $(filter 1,$(2)),$(1)-route,$(1)-eco-round$(call eco_previous,$(2)))
eco_stamp = $(if $(filter 1,$(2)),$(BUILD)/$(1)/route.sha256,$(call eco_dir,$(1))/eco_round$(call eco_previous,$(2)).sha256)

# Both levels' stages share their names, so their inputs are looked up by
# the level that leads the target's name.
eco_level = $(firstword $(subst -, ,$@))

# $(call eco_run,LEVEL,LOG,SETTINGS)
eco_run = LEVEL=$(1) BUILD_DIR=$(call eco_dir,$(1)) ENGINE_BUILD_DIR=$(eco_engine_dir_$(1)) FLOW_HOOKS=tools/layout_hooks.tcl $(3) \
  $(LAYOUT) -exit -no_init -threads $(ECO_THREADS) flow/$(1)/eco.tcl > $(call eco_dir,$(1))/$(2).log 2>&1

# $(call eco_round_inputs_of,LEVEL,ROUND)
eco_round_inputs_of = $(call eco_stamp,$(1),$(2)) $(SDC_FILES_$(1)) $(FLOW_COMMON) flow/clock_tree.tcl flow/$(1)/eco.tcl \
                      scripts/eco_count.py $(eco_round_extra_$(1))

# $(call eco_round,LEVEL,ROUND)
define eco_round
eco_round$(2)_inputs  = $$(call eco_round_inputs_of,$$(eco_level),$(2))
eco_round$(2)_outputs = $(addprefix $(call eco_out,$(2)),.odb .def .spef .v) eco_round$(2)_report.txt eco_round$(2)_count.txt

.PHONY: $(1)-eco-round$(2)
$(1)-eco-round$(2): $(call eco_after,$(1),$(2)) $(eco_round_after_$(1))
	$$(call stage,$(1)_eco,eco_round$(2),$$(call eco_run,$(1),eco_round$(2),ECO_START=$(call eco_start,$(1),$(2)) \
	  ECO_ROUND=eco_round$(2) ECO_OUT=$(call eco_out,$(2))) && python3 scripts/eco_count.py --round eco_round$(2) \
	  --start $(call eco_start,$(1),$(2)).def --end $(call eco_dir,$(1))/$(call eco_out,$(2)).def --limit $$(ECO_LIMIT) \
	  --result $(call eco_dir,$(1))/eco_round$(2)_count.txt > $(call eco_dir,$(1))/eco_round$(2)_count.log 2>&1)
endef

$(foreach level,$(ECO_LEVELS),$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(level),$(round)))))

# The abstract and a timing view for each corner of the last round, one
# session each, as for the base, and for the top the resolved constraints of
# both modes at 714 ps, from the base's view script in a session of its own.
eco_views_inputs  = $(call eco_dir,$(eco_level))/eco_round$(eco_last).sha256 $(SDC_FILES_$(eco_level)) $(FLOW_COMMON) \
                    flow/clock_tree.tcl flow/$(eco_level)/eco.tcl $(eco_views_extra_$(eco_level))
eco_views_outputs = $(eco_level).lef $(eco_level)_ss.lib $(eco_level)_tt.lib $(eco_level)_ff.lib \
                    $(if $(filter bpr_top,$(eco_level)),bpr_top_final.sdc bpr_top_final.shift.sdc)

# $(call eco_view_run,LEVEL,CORNER)
eco_view_run = $(call eco_run,$(1),eco_views_$(2),ECO_START=$(call eco_dir,$(1))/final ECO_VIEW_CORNER=$(2))

eco_views_constraints_bpr_top = && LEVEL=bpr_top BUILD_DIR=$(call eco_dir,bpr_top) ENGINE_BUILD_DIR=$(eco_engine_dir_bpr_top) \
  FLOW_HOOKS=tools/layout_hooks.tcl VIEW_CORNER=constraints VIEW_PERIOD=714.0 $(LAYOUT) -exit -no_init -threads $(ECO_THREADS) \
  flow/bpr_top/abstract.tcl > $(call eco_dir,bpr_top)/eco_views_constraints.log 2>&1

.PHONY: $(foreach level,$(ECO_LEVELS),$(level)-eco-views)
$(foreach level,$(ECO_LEVELS),$(level)-eco-views): %-eco-views: %-eco-round$(eco_last)
	$(call stage,$*_eco,eco_views,$(call eco_view_run,$*,ss) && $(call eco_view_run,$*,tt) && $(call eco_view_run,$*,ff) \
	  $(eco_views_constraints_$*))

bpr_top-eco-views: bpr_engine-eco-views

# Repair may bring in SLVT cells, so their layouts are streamed too.
ECO_GDS_LAYOUTS_bpr_engine := $(call kit_list,kit_cell_gds {L R SL})
ECO_GDS_LAYOUTS_bpr_top    := $(ECO_GDS_LAYOUTS_bpr_engine) $(abspath $(call eco_dir,bpr_engine)/final.gds)
ECO_GDS_LEFS_bpr_engine    := $(call kit_list,kit_tech_lef) $(call kit_list,kit_cell_lef {L R SL}) $(call kit_list,kit_macro_lef bpr_engine)
ECO_GDS_LEFS_bpr_top       := $(call kit_list,kit_tech_lef) $(call kit_list,kit_cell_lef {L R SL}) $(call kit_list,kit_macro_lef bpr_top) \
                              $(abspath $(call eco_dir,bpr_engine)/bpr_engine.lef)

eco_gds_inputs  = $(call eco_dir,$(eco_level))/eco_round$(eco_last).sha256 flow/gds.py flow/kit.tcl $(eco_gds_extra_$(eco_level))
eco_gds_outputs = final.gds

.PHONY: $(foreach level,$(ECO_LEVELS),$(level)-eco-gds)
$(foreach level,$(ECO_LEVELS),$(level)-eco-gds): %-eco-gds: %-eco-round$(eco_last)
	$(call stage,$*_eco,eco_gds,klayout -zz -r flow/gds.py -rd routed=$(call eco_dir,$*)/final.def -rd out=$(call eco_dir,$*)/final.gds \
	  -rd tech=$(call kit_list,kit_layer_map) -rd lefs="$(ECO_GDS_LEFS_$*)" -rd layouts="$(ECO_GDS_LAYOUTS_$*)" \
	  -rd empty="$(call kit_list,set kit_empty_cells)" > $(call eco_dir,$*)/eco_gds.log 2>&1)

bpr_top-eco-gds: bpr_engine-eco-gds

.PHONY: $(foreach level,$(ECO_LEVELS),$(level)-eco)
$(foreach level,$(ECO_LEVELS),$(level)-eco): %-eco: %-eco-views %-eco-gds

# Each round's netlist, written from its DEF, is proved equal to the RTL as
# LEVEL-equivalence-final does it, its chains are shifted and its SLVT share
# is held to the limit. At the top the engines shift as the netlist of the
# engine's last round. Like the other checks, these read what exists and
# build nothing. Results go to build/LEVEL_eco/eco_roundN_*.txt.
eco_check_dir = $(call eco_dir,$(1))/checks/round$(2)

eco_shift_block_bpr_top = --block bpr_engine --block-chains $(BUILD)/bpr_engine/scan_chains.txt

# $(call eco_check,LEVEL,ROUND)
define eco_check
.PHONY: $(1)-eco-check-round$(2)
$(1)-eco-check-round$(2): EQ_FLAVOURS = L R SL
$(1)-eco-check-round$(2): THREADS = $$(ECO_THREADS)
$(1)-eco-check-round$(2):
	$$(call need_file,$(call eco_dir,$(1))/$(call eco_out,$(2)).def)
	$$(call need_file,$$(BUILD)/$(1)/scan_chains.txt)
	$(if $(filter bpr_top,$(1)),$$(call need_file,$(call eco_dir,bpr_engine)/final.def))
	@rm -rf $(call eco_check_dir,$(1),$(2)) $(call eco_dir,$(1))/eco_round$(2)_scan_shift.txt $(call eco_dir,$(1))/eco_round$(2)_slvt.txt
	@mkdir -p $(call eco_check_dir,$(1),$(2))/scan_shift
	$$(call write_netlist,$(1),$(call eco_dir,$(1))/$(call eco_out,$(2)).def,$(call eco_check_dir,$(1),$(2))/$(1).v)
	$(if $(filter bpr_top,$(1)),$$(call write_netlist,bpr_engine,$(call eco_dir,bpr_engine)/final.def,$(call eco_check_dir,$(1),$(2))/bpr_engine.v))
	$$(call equivalence_run,$(1),$(call eco_check_dir,$(1),$(2))/$(1).v,eco_round$(2),scan_out)
	python3 scripts/gate_models.py $(call eco_check_dir,$(1),$(2))/cells.v
	python3 scripts/scan_shift.py bench --level $(1) --netlist $(call eco_check_dir,$(1),$(2))/$(1).v \
	  --chains $$(BUILD)/$(1)/scan_chains.txt $$(eco_shift_block_$(1)) --clocks $$(CLOCKS_$(1)) --out $(call eco_check_dir,$(1),$(2))/scan_shift
	$$(call netlist_sim_run,scan_shift_bench,$(call eco_check_dir,$(1),$(2))/cells.v $$(MACRO_MODELS_$(1)) \
	  $(if $(filter bpr_top,$(1)),$(call eco_check_dir,$(1),$(2))/bpr_engine.v) \
	  $(call eco_check_dir,$(1),$(2))/$(1).v $(call eco_check_dir,$(1),$(2))/scan_shift/bench.sv,$(call eco_check_dir,$(1),$(2))/scan_shift/sim.log)
	python3 scripts/scan_shift.py judge --level $(1) --out $(call eco_check_dir,$(1),$(2))/scan_shift \
	  --result $(call eco_dir,$(1))/eco_round$(2)_scan_shift.txt \
	  --source "$(call eco_dir,$(1))/$(call eco_out,$(2)).def$(if $(filter bpr_top,$(1)), with engines from $(call eco_dir,bpr_engine)/final.def)"
	python3 scripts/slvt_share.py --level $(1) --layout $(call eco_dir,$(1))/$(call eco_out,$(2)).def \
	  --limit $$(SLVT_LIMIT) --plan $$(SLVT_PLAN) --result $(call eco_dir,$(1))/eco_round$(2)_slvt.txt
endef

$(foreach level,$(ECO_LEVELS),$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_check,$(level),$(round)))))

.PHONY: $(foreach level,$(ECO_LEVELS),$(level)-eco-check)
$(foreach level,$(ECO_LEVELS),$(level)-eco-check): %-eco-check: $(foreach round,$(ECO_ROUNDS),%-eco-check-round$(round))

