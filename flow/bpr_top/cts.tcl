# ----------------------------------------------------------------------------
# cts.tcl
# Top clock trees, hold and setup repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_tree.tcl

# ---- design -----------------------------------------------------------------

# scan_en stays free from here on, so that hold repair also covers the shift
# paths into SI and SE.
set flow_scan_en_free 1

flow_read_stage place
flow_constraints
flow_dont_use
flow_routing_layers

# The platform prices clock wires at 51 ohm/um, while M5 has 19. This sets the
# leaf wires; the trunks are priced by the layers that they will take.
set_wire_rc -clock -layer M5

# ---- clock trees ------------------------------------------------------------

# Each engine's clock pin is a sink whose latency is the engine's own tree,
# as its timing view gives it, so that the registers of both levels meet. The
# SRAM clock pins hang on the register tree. pclk reaches only the APB
# registers in the south band.
#
# Every level of the tree gets the wider spacing of a non-default rule, and
# its trunks stay on the upper clock layers. The lower resistance shortens the
# latency, whose 5% derates count in full against every port budget.
#
# A second build, which starts from the first, reached the engines about
# 85 ps sooner at the slow corner, so the trees are built twice.
foreach pass {1 2} {
  clock_tree_synthesis -max_skew [flow_setting clock_skew] -apply_ndr full
}
flow_hook after_clock_tree [flow_setting clock_skew]
estimate_parasitics -placement

# The tree builder left an engine's registers up to 50 ps behind the top's.
# Such a late clock pin moves one level up the tree, and so does an SRAM's
# that is late after that.
set engine_views [list bpr_engine $flow_engine_build/bpr_engine_ss.lib]
set window [flow_setting macro_sink_window]
foreach pass {1 2} {
  set hoisted 0
  dict for {pin offset} [ct_macro_offsets clk $engine_views] {
    if {$offset > $window} {
      ct_hoist_sink {*}[split $pin /]
      incr hoisted
    }
  }
  if {$hoisted} {
    detailed_placement
    estimate_parasitics -placement
  }
}
ct_check_macro_sinks clk $window $engine_views

# The trunks are balanced as if they ran on the clock layers, but the router
# took some of them in the fill band down to M4 and M2, which left the
# registers there 60 ps late. They are held to the clock layers.
flow_hook upper_layer_nets [concat [ct_trunk_nets clk] [ct_trunk_nets pclk]] [flow_setting clock_layers]

# ---- port budgets -----------------------------------------------------------

# The port delays count from the registers' mean arrival once the trees stand.
set ::clock_tree_built 1
flow_constraints

# ---- repair -----------------------------------------------------------------

# Hold delay on the candidate port paths is bought at FF and paid at SS, where
# an RVT buffer takes about 2.3 times its FF delay and an LVT one about 2.1
# times. The repairs after the tree, whose setup pass pads hold too, take LVT
# buffers only.
set_dont_use [flow_setting repair_barred_cells]

estimate_parasitics -placement
flow_step repair_design
repair_timing -setup
repair_timing -hold -hold_margin [flow_setting hold_margin]
detailed_placement
check_placement

# ---- save -------------------------------------------------------------------

estimate_parasitics -placement
flow_save cts
flow_report cts [concat [ct_figures clk] [ct_figures pclk]]
