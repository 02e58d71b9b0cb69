# ----------------------------------------------------------------------------
# abstract.tcl
# Top abstract, timing view and constraints of one corner
# ----------------------------------------------------------------------------

source flow/common.tcl

# Each corner's view is written in a session of its own, since with several
# corners loaded the fast view takes the slow clock-to-output. The routed
# engines' views and the top's extracted wires go into every view. The
# constraints leave out the port drivers, which the model would otherwise
# count into every arc.
set corner $::env(VIEW_CORNER)
set port_drivers 0
set ::clock_tree_built 1

flow_read_stage final $corner
flow_constraints
read_spef $flow_build/final.spef

# ---- timing view ------------------------------------------------------------

write_timing_model -corner $corner -library_name bpr_top_$corner $flow_build/bpr_top_$corner.lib

if {$corner ne "ss"} {
  exit
}

# ---- abstract and constraints -----------------------------------------------

write_abstract_lef -bloat_occupied_layers $flow_build/bpr_top.lef

# The hand-off constraints keep the port drivers and give every value as
# the analysis resolved it, with the clock tree built.
set port_drivers 1
flow_constraints
write_sdc -no_timestamp $flow_build/bpr_top_final.sdc
