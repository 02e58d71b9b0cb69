# ----------------------------------------------------------------------------
# equivalence.mk
# Equivalence reference, job and proof
# ----------------------------------------------------------------------------

# ---- equivalence ------------------------------------------------------------

# The reference is the RTL as word-level cells. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below. scan_en is held low, as it is in
# functional mode. With two clocks the guard against pulses is turned off,
# so crossings are left to sign-off. Where the registers cannot be related
# from any start state, the resets are held for long enough to pass their
# synchronizers.
EQ_DIR          = $(realpath $(BUILD))/$(1)/eqcheck$(if $(2),_$(2))
EQ_LIBS         = $(call kit_list,kit_liberty SS {$(EQ_FLAVOURS)}) $(call kit_list,kit_macro_liberty $(1))
EQ_FLAVOURS     ?=
EQ_RESETS_bpr_top := rst_n: 0, presetn: 0
EQ_RESET_CYCLES ?= 8
EQ_BUDGET_S     ?= 3600

quoted_list = $(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))

# Outputs in PORTS are taken off the reference and off a copy of the
# netlist. NAME gives the run its own folder beside the synthesized one.
# $(call equivalence_run,LEVEL,NETLIST[,NAME,PORTS])
define equivalence_run
	@if [ ! -d $(BUILD)/$(1)/synth_stages ]; then echo "$(BUILD)/$(1)/synth_stages is missing"; exit 1; fi
	@rm -rf $(call EQ_DIR,$(1),$(3)) && mkdir -p $(call EQ_DIR,$(1),$(3))/in
	@$(SYNTHESIS) ref --top $(1) $(foreach lib,$(call EQ_LIBS,$(1)),--lib $(lib)) $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
	  $(foreach port,$(4),--remove-port $(port)) --findings $(call EQ_DIR,$(1),$(3))/in/ref.found \
	  -o $(call EQ_DIR,$(1),$(3))/in/ref.v $(RTL_$(1)) > $(call EQ_DIR,$(1),$(3))/ref.log 2>&1
	@$(if $(4),python3 scripts/remove_ports.py --module $(1) $(foreach port,$(4),--port $(port)) $(2) \
	  $(call EQ_DIR,$(1),$(3))/in/net.v,cp $(2) $(call EQ_DIR,$(1),$(3))/in/net.v)
	@cp -r $(BUILD)/$(1)/synth_stages $(call EQ_DIR,$(1),$(3))/in/stages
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
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  > $(call EQ_DIR,$(1),$(3))/job.yaml
	@cd $(call EQ_DIR,$(1),$(3)) && start=$$(date +%s); $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -i "verdict" eqcheck.log | tail -3; echo "$(1): checker exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then echo "$(1): equivalence not proved (exit $$status), see $(call EQ_DIR,$(1),$(3))/eqcheck.log"; exit 1; fi
	@echo "$(1): $(notdir $(2)) proved equal to the RTL"
endef
