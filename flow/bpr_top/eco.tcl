# ----------------------------------------------------------------------------
# eco.tcl
# Top timing ECO round and views at 714 ps
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_tree.tcl

# ---- settings ---------------------------------------------------------------

# The faster bin changes the period alone. Setup uncertainty, port budgets
# and derates stay those of the base's constraints, and the engines are
# timed by the views of their own 714 ps round.
set clk_period 714.0

# Timing repair may use SLVT, which synthesis and the base's layout left out.
set kit_flavours {L R SL}
set eco_fillers  [concat {*}[lmap flavour $kit_flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]

# At 741 ps the base's route report read setup 8 ps better than sign-off
# did, so setup is repaired to 10 ps in hand on extracted wires. The margin
# does not cover the long fill stubs to the engines. Sign-off's extraction
# put about 60 ps more on their last repeater stage, and the 714 ps round
# that read 9 ps of slack there missed by 43 ps at sign-off.
#
# The base left hold 1.9 ps clear at FF, and hold does not move with the
# period, so a round mends only the hold that its own cells break.
set setup_margin 10.0
set hold_margin  0.0

set start       $::env(ECO_START)
set view_corner [expr {[info exists ::env(ECO_VIEW_CORNER)] ? $::env(ECO_VIEW_CORNER) : ""}]

# ---- design -----------------------------------------------------------------

# A round leaves scan_en free and times the scan inputs' hold, as the base's
# last repair did, so that hold repair also covers the shift paths. A view leaves out the port drivers, which the
# model would count into every arc.
if {$view_corner eq ""} {
  set flow_scan_en_free 1
  set flow_scan_in_hold 1
} else {
  set port_drivers 0
}
set ::clock_tree_built 1

# The base's database holds no SLVT cells, so their LEF goes in before
# Liberty, or the timer would bar them for want of a layout.
read_db $start.odb
set slvt_lef [kit_cell_lef {SL}]
if {[[ord::get_db] findLib [file rootname [file tail $slvt_lef]]] eq "NULL"} {
  read_lef -library $slvt_lef
}
flow_read_liberty $view_corner
# The constraints choose the register pin that the port budgets count from
# on the parasitics loaded, so they are read on the extracted wires, and the
# wires again after them, since their port loads undo the annotation (as in
# the base's route stage).
read_spef $start.spef
flow_constraints
read_spef $start.spef

# ---- views ------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, as for the
# base, and the abstract comes with the slow one. The resolved constraints
# come from the base's view script, in a session of their own.
if {$view_corner ne ""} {
  write_timing_model -corner $view_corner -library_name bpr_top_$view_corner $flow_build/bpr_top_$view_corner.lib
  if {$view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $flow_build/bpr_top.lef
  }
  exit
}

# ---- start ------------------------------------------------------------------

set round $::env(ECO_ROUND)
set out   $::env(ECO_OUT)

flow_dont_use
flow_routing_layers
flow_report ${round}_start [concat [ct_figures clk] [ct_figures pclk]]

# Fillers make way for new cells, and come back in every flavour.
remove_fillers

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getWidth] [$inst getPlacementStatus]]
}

# ---- repair -----------------------------------------------------------------

# New and resized cells are priced on their global routes as extraction
# would price them, as in the base's routing.
global_route -start_incremental
flow_hook extraction_estimates $kit_dir/rcx_patterns.rules

# As after the base's tree, the repairs take no RVT buffer, whose SS delay
# is about 2.3 times its FF delay on the hold-padded candidate port paths.
set_dont_use [flow_setting repair_barred_cells]

# Threshold swaps come first, since they keep every footprint and wire. Sizes
# and buffers take what is left. Pin swaps, clones, removed buffers and new
# logic are left out, so that every gate of the start stays in the netlist.
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap"
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup,buffer"

# The candidate input ports miss setup at SS whatever the round does, and
# hold repair would otherwise stop short of them, as it did in the base.
# Hold is mended in full, because a hold miss does not go with the clock.
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# ---- placement --------------------------------------------------------------

# Start cells that kept their width are locked, so that only new and resized
# cells move, and each gets its own status back afterwards.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && ![$inst isFixed]
      && [lindex [dict get $start_cells $name] 0] == [[$inst getMaster] getWidth]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
  }
}
check_placement

global_route -end_incremental

# ---- detailed route ---------------------------------------------------------

detailed_route -output_drc $flow_build/${round}_drc.rpt -verbose 1
flow_hook after_detailed_route

# As in the base's routing, signal nets that still carry markers lose their
# wires and are routed again first, together with those of earlier passes.
set marked {}
foreach pass {1 2 3} {
  if {![flow_check_routing]} {
    break
  }
  set listing [open $flow_build/route_check.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $listing]] {
    if {[[$block findNet $name] getSigType] ni {POWER GROUND}} {
      lappend marked $name
    }
  }
  close $listing
  set marked [lsort -unique $marked]
  if {![llength $marked]} {
    break
  }
  foreach name $marked {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $marked] marked nets routed again: $marked"
  detailed_route -output_drc $flow_build/${round}_drc.rpt -verbose 1 -first_nets $marked
  flow_hook after_detailed_route
}

# ---- fill -------------------------------------------------------------------

filler_placement $eco_fillers
global_connect
check_placement
set violations [flow_check_routing]

# ---- save -------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
flow_save $out
write_verilog $flow_build/$out.v

# ---- parasitics -------------------------------------------------------------

# As after the base's routing, in OpenROAD from the DEF (extract.tcl).
set ::env(EXTRACT_DEF)  $flow_build/$out.def
set ::env(EXTRACT_SPEF) $flow_build/$out.spef
exec openroad -no_splash -no_init -exit flow/extract.tcl > $flow_build/${out}_extract.log 2>@1
read_spef $flow_build/$out.spef
flow_constraints
read_spef $flow_build/$out.spef

# ---- threshold trim ---------------------------------------------------------

# The repairs above price new cells on their global routes, and the hold
# repair gives way to setup on the candidate port paths, which were left up
# to 9 ps short at 714 ps. As in the base's routing, they are trimmed by
# threshold swaps on the extracted wires, which keep every footprint and
# wire, and the round is saved again. The trim keeps the base's hold margin,
# so that it does not spend the hold that the round's own repair leaves.
set trim_swaps [flow_threshold_trim $setup_margin [flow_setting hold_margin]]
if {$trim_swaps > 0} {
  flow_save $out
  write_verilog $flow_build/$out.v
}
flow_report $round [concat [list period_ps $clk_period router_drc $violations threshold_swaps $trim_swaps] \
  [ct_figures clk] [ct_figures pclk]]

if {$violations > 0} {
  error "eco: $violations routing violations after $round, see $flow_build/route_check.rpt"
}
