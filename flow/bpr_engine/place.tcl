# ----------------------------------------------------------------------------
# place.tcl
# Engine placement, scan stitching and first repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source flow/floorplan_util.tcl

# ---- design -----------------------------------------------------------------

flow_read_stage floorplan
flow_constraints
flow_dont_use
flow_routing_layers

# ---- first placement --------------------------------------------------------

# A placement by wire length alone gives the flops the places by which the
# chains are stitched.
set density 0.60
global_placement -density $density

# ---- scan chains ------------------------------------------------------------

scan_stitch {{clk 0 8}}

# ---- placement --------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $density

# The density limits of the floorplan steer global placement only. The
# legalizer would take them for hard blockages, so they go before it.
fp_drop_density_limits

# ---- repair -----------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
flow_step repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ---- save -------------------------------------------------------------------

estimate_parasitics -placement
flow_save place
flow_report place
