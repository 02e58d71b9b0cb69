# ----------------------------------------------------------------------------
# eco.tcl
# Engine timing ECO round and views at 714 ps
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_tree.tcl

# ---- settings ---------------------------------------------------------------

# The faster bin changes the period alone. Setup uncertainty, port budgets
# and derates stay those of the base's constraints.
set clk_period 714.0

# Timing repair may use SLVT, which synthesis and the base's layout left out.
set kit_flavours {L R SL}
set eco_fillers  [concat {*}[lmap flavour $kit_flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]

# Setup is repaired to 10 ps in hand on extracted wires. At 741 ps the
# base's route report read setup 4 ps worse than sign-off did.
#
# Hold does not move with the period, and the base left every end above its
# own 5 ps margin. A round therefore mends only the hold that its own cells
# break, together with the narrow ends that the repair pads by itself.
set setup_margin 10.0
set hold_margin  0.0

set start       $::env(ECO_START)
set view_corner [expr {[info exists ::env(ECO_VIEW_CORNER)] ? $::env(ECO_VIEW_CORNER) : ""}]

# The top places the upper engines mirrored (MX), which the abstract allows
# only with a symmetry statement. The engine's layout holds no pattern that
# a mirror breaks, and sign-off's DRC and LVS of the top judge the mirrored
# copies.
proc abstract_add_symmetry {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "abstract: no CLASS BLOCK line in $path"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# ---- design -----------------------------------------------------------------

# A round leaves scan_en free, as the base's repairs did, so that hold repair
# also covers the shift paths. A view leaves out the port drivers, which the
# model would count into every arc.
if {$view_corner eq ""} {
  set flow_scan_en_free 1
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
flow_constraints
read_spef $start.spef

# ---- views ------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, as for the
# base, and the abstract comes with the slow one.
if {$view_corner ne ""} {
  set name bpr_engine_$view_corner
  write_timing_model -corner $view_corner -library_name $name $flow_build/$name.lib
  if {$view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $flow_build/bpr_engine.lef
    abstract_add_symmetry $flow_build/bpr_engine.lef
  }
  exit
}

# ---- start ------------------------------------------------------------------

set round $::env(ECO_ROUND)
set out   $::env(ECO_OUT)

flow_dont_use
flow_routing_layers
flow_report ${round}_start [ct_figures clk]

# Fillers make way for new cells, and come back in every flavour.
remove_fillers

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getWidth] [$inst getPlacementStatus]]
}

# ---- repair -----------------------------------------------------------------

global_route -start_incremental

# Threshold swaps come first, since they keep every footprint and wire. Sizes
# and buffers take what is left. Pin swaps, clones, removed buffers and new
# logic are left out, so that every gate of the start stays in the netlist.
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap"
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup,buffer"
repair_timing -hold -hold_margin $hold_margin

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

global_route -end_incremental

# ---- detailed route ---------------------------------------------------------

detailed_route -output_drc $flow_build/${round}_drc.rpt -verbose 1
flow_hook after_detailed_route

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

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow_build/$out.spef
read_spef $flow_build/$out.spef
flow_report $round [concat [list period_ps $clk_period router_drc $violations] [ct_figures clk]]

if {$violations > 0} {
  error "eco: $violations routing violations after $round, see $flow_build/route_check.rpt"
}
