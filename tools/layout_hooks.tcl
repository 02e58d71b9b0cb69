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
