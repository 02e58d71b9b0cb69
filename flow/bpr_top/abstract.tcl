# ----------------------------------------------------------------------------
# abstract.tcl
# Top abstract, timing views and resolved constraints
# ----------------------------------------------------------------------------

source flow/common.tcl

set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1

# ---- resolved constraints ---------------------------------------------------

# The hand-off constraints of both modes keep the port drivers and give
# every value as the analysis resolved it. They are written in a session
# with the slow and the fast corner loaded, so that the port budgets count
# from the register that lies nearest the mean at both, as in sign-off.
# Resolved at the slow corner alone, that register sat 4.4 ps before the
# mean at FF, and flat timing read the candidate inputs' hold 1 ps short
# against it. The bin passes its period in VIEW_PERIOD.
if {$corner eq "constraints"} {
  if {[info exists ::env(VIEW_PERIOD)]} {
    set clk_period $::env(VIEW_PERIOD)
  }
  set port_drivers 1
  flow_read_stage final
  read_spef $flow_build/final.spef
  flow_constraints
  write_sdc -no_timestamp $flow_build/bpr_top_final.sdc

  # The first new mode takes the place of the default one and drops its
  # constraints, so that the shift mode's are read onto none.
  set_mode shift
  flow_constraints shift
  write_sdc -no_timestamp $flow_build/bpr_top_final.shift.sdc
  exit
}

# ---- timing view ------------------------------------------------------------

# Each corner's view is written in a session of its own, since with several
# corners loaded the fast view takes the slow clock-to-output. The routed
# engines' views and the top's extracted wires go into every view. The
# constraints leave out the port drivers, which the model would otherwise
# count into every arc.
set port_drivers 0

flow_read_stage final $corner
flow_constraints
read_spef $flow_build/final.spef

write_timing_model -corner $corner -library_name bpr_top_$corner $flow_build/bpr_top_$corner.lib

# ---- abstract ---------------------------------------------------------------

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $flow_build/bpr_top.lef
}
