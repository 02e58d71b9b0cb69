# ----------------------------------------------------------------------------
# layout_hooks.tcl
# laypnr settings that the flow calls by name
# ----------------------------------------------------------------------------

# ---- after the constraints --------------------------------------------------

# Registers are never copied, so that the equivalence checks pair them one to
# one with the RTL's.
proc hook_after_constraints {} {
  set_opt_config -copy_registers off
}

# ---- design repair ----------------------------------------------------------

# laypnr leaves the nets of ports under case analysis unbuffered, and
# scan_en, held low in functional mode, reaches every scan flop and clock
# gate. -case_ports gives it a buffer tree.
proc hook_repair_design {args} {
  repair_design -case_ports {*}$args
}

# ---- long nets --------------------------------------------------------------

# Keeps nets to a range of layers, for the routers and for the estimates of
# the repairs.
proc hook_upper_layer_nets {nets layers} {
  lassign $layers bottom top
  set_net_routing -layers $bottom-$top $nets
}

# ---- clock trees ------------------------------------------------------------

# Evens out the standing trees within the skew limit. The tree builder left
# the engines' clock pins of the top up to 36 ps off the registers' mean,
# counting the engines' own trees, and this brought most of them within 30 ps.
proc hook_after_clock_tree {skew} {
  repair_clock_tree -max_skew $skew
}

# ---- estimates --------------------------------------------------------------

# Makes the estimates on global routes forecast extraction from its rules.
# laypnr's own pricing of those routes put the registers of clk at the top
# 105 ps apart where extraction found 61 ps, and the forecast 55 ps. -flow
# keeps the rules in force when setRC.tcl runs.
proc hook_extraction_estimates {rules} {
  set_extraction_rules_file -flow $rules
}

# ---- detailed route ---------------------------------------------------------

# Mends the markers that the router leaves, in small windows around each.
# At the top it cleared none of the seven that the first routing left, and
# none were left after the marked nets were routed again.
proc hook_after_detailed_route {} {
  finish_route
}
