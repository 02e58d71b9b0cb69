# ----------------------------------------------------------------------------
# route.tcl
# Top global and detailed routing, fill and extraction
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_tree.tcl

# ---- design -----------------------------------------------------------------

set flow_scan_en_free 1
set flow_scan_in_hold 1
set ::clock_tree_built 1

flow_read_stage cts
flow_constraints
flow_dont_use
flow_routing_layers

# The scan ports stand on the west edge, and a chain's first flop can sit a
# port buffer away from its pin: one missed hold in shift mode by 50 ps. The
# scan inputs' hold is repaired in the last pass on the routed wires, which
# touches those nets alone. Until then their least input delay is held at a
# whole period, so that the earlier repairs do not see them.
proc route_scan_in_hold {delay} {
  set ::route_scan_in_min $delay
  set_input_delay {*}$::clk_outside -min $delay [get_ports [scan_bits scan_in 0 35]]
}
route_scan_in_hold $::clk_period

# ---- global route -----------------------------------------------------------

# global_route stops with an error where overflow is left, so the report
# can give none.
global_route -congestion_report_file $flow_build/congestion.rpt
set overflow 0
flow_hook extraction_estimates $kit_dir/rcx_patterns.rules
estimate_parasitics -global_routing

# ---- clock trees ------------------------------------------------------------

# The trunks in the fill band take detours on the clock layers that the
# placement estimates do not see, and those registers came 40 ps late after
# routing. The trees are evened out again on the global routes.
global_route -start_incremental
flow_hook after_clock_tree [flow_setting clock_skew]
global_route -end_incremental
estimate_parasitics -global_routing

# ---- repair -----------------------------------------------------------------

# LVT repair buffers only, as after the tree.
set_dont_use [flow_setting repair_barred_cells]

# The routed wires to the engines' pins came out up to 3% over the pins' slew
# limit after repair on the placement estimates, so this repair keeps a margin.
global_route -start_incremental
flow_step repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup

# On the candidate ports setup at SS and hold at FF leave almost no room, and
# the hold repair gave way to setup there, which left hold short by 13 ps at
# FF. Hold is repaired in full, because a hold miss does not go with the clock.
repair_timing -hold -hold_margin [flow_setting hold_margin] -allow_setup_violations
detailed_placement
global_route -end_incremental
check_placement

# ---- antennas ---------------------------------------------------------------

# ASAP7 has no antenna rules and no diode cell, so the check has nothing to
# repair. It stays so that a changed technology file is noticed.
set antennas [check_antennas]
if {$antennas > 0} {
  error "route: $antennas antenna violations on the global routes"
}

# ---- detailed route ---------------------------------------------------------

# The router's last rounds left seven markers on four signal nets, which it
# could not open from the wires around them. Where the check marks signal
# nets, their wires are removed and routed once more, first this time. The
# supply nets' wires stay. With the clock trees evened out on the global
# routes, one pass moved the markers onto two neighbouring nets, so each pass
# takes along the nets of the passes before. The second cleared them.
proc route_detailed {tag {first {}}} {
  global flow_build
  if {[llength $first]} {
    detailed_route -output_drc $flow_build/${tag}_drc.rpt -verbose 1 -first_nets $first
  } else {
    detailed_route -output_drc $flow_build/${tag}_drc.rpt -verbose 1
  }
  flow_hook after_detailed_route
  set marked $first
  foreach pass {1 2 3} {
    if {![flow_check_routing]} {
      break
    }
    set listing [open $flow_build/route_check.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $listing]] {
      if {[[[ord::get_db_block] findNet $name] getSigType] ni {POWER GROUND}} {
        lappend marked $name
      }
    }
    close $listing
    set marked [lsort -unique $marked]
    if {![llength $marked]} {
      break
    }
    foreach name $marked {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "route: [llength $marked] marked nets routed again: $marked"
    detailed_route -output_drc $flow_build/${tag}_drc.rpt -verbose 1 -first_nets $marked
    flow_hook after_detailed_route
  }
}

route_detailed route

# ---- parasitics -------------------------------------------------------------

# The routed wires are extracted as sign-off extracts them (extract.tcl), in
# OpenROAD from the DEF.
proc route_extract {stage} {
  global flow_build flow_level
  set ::env(EXTRACT_DEF)  $flow_build/$stage.def
  set ::env(EXTRACT_SPEF) $flow_build/$stage.spef
  exec openroad -no_splash -no_init -exit flow/extract.tcl > $flow_build/${stage}_extract.log 2>@1
  read_spef $flow_build/$stage.spef
  # The port budgets count from a register clock pin at the registers' mean
  # arrival, which the constraints choose on the parasitics loaded when they
  # are read. Chosen once on the tree's estimates, that pin left the final
  # report of one layout at +0.4 ps, where the sign-off order (wires first,
  # then constraints) read -1.0 ps on the candidate inputs, and the repair
  # had not seen them. So the constraints are read again on each
  # extraction, and the wires after them, since their port loads undo the
  # annotation.
  flow_constraints
  route_scan_in_hold $::route_scan_in_min
  read_spef $flow_build/$stage.spef
}

# ---- repair on the routed wires ---------------------------------------------

# Repair before routing saw the wires as the global routes forecast them.
# The fourth top then failed sign-off on 39 slew limits and on setup into the
# lower engines, on wires that the forecast had priced far below their
# extraction. The routed wires are extracted, and slew, capacitance, setup
# and hold are repaired on them, as in a timing ECO round: only new and
# resized cells move, and only the nets that they touch are routed again.
#
# The fifth top still left 39 fill trunks over the slew limit at sign-off,
# all outliers: a median trunk has 2.7 kohm, those had up to 6.1 kohm, where
# the router had taken them round on the lower layers. Their wires are
# removed and routed again ahead of the others. A second pass mends what the
# first pass's routing left, on wires extracted again, and so on.
proc route_slow_trunks {limit {rule ""}} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fill_trunk* [$inst getName]]} {
      continue
    }
    set net  [[ct_iterm $inst 1] getNet]
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    if {$slew > $limit} {
      if {$rule ne ""} {
        assign_ndr -ndr $rule -net [$net getName]
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend nets [$net getName]
    }
  }
  puts "route: [llength $nets] fill trunks over $limit ps of slew are routed again first[expr {$rule eq "" ? "" : " under $rule"}]"
  return $nets
}

# In the second pass the trunks still over the limit are those whose
# neighbours run at the least spacing on both sides for their whole length
# (54 fF against a median of 26 fF); they keep their neighbours at the
# spacing of the settings. The third pass repairs slew and capacitance alone.
# Setup is repaired with a small margin in the first two passes: without it
# the fifth top ended 0.2 ps short at sign-off on one endpoint, since each
# later pass moves wires that the repair had timed.
create_ndr -name fill_trunk -spacing [list M7 [flow_setting fill_trunk_spacing]]
set block [ord::get_db_block]
foreach pass {1 2 3} {
  write_def $flow_build/routed.def
  route_extract routed
  report_tns
  report_worst_slack -max
  report_worst_slack -min

  set start_cells {}
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getWidth] [$inst getPlacementStatus]]
  }
  set first {}
  if {$pass == 1} {
    set first [route_slow_trunks [flow_setting fill_trunk_slew]]
  } elseif {$pass == 2} {
    set first [route_slow_trunks [flow_setting fill_trunk_spaced] fill_trunk]
  }

  global_route -start_incremental
  flow_step repair_design -slew_margin 5 -cap_margin 5
  if {$pass < 3} {
    repair_timing -setup -setup_margin [flow_setting route_setup_margin]
    repair_timing -hold -hold_margin [flow_setting hold_margin] -allow_setup_violations
  } else {
    route_scan_in_hold 0.0
    repair_timing -hold -hold_margin [flow_setting hold_margin] -allow_setup_violations
  }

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

  route_detailed repair$pass $first
}

# ---- threshold trim ---------------------------------------------------------

# The candidate port paths keep their hold buffers at FF and pay for them at
# SS, and the repairs above leave them within a few ps of both checks, up to
# 3.4 ps short of setup with 3 to 6 ps of hold in hand. They are trimmed by
# threshold swaps on the routed wires, the only step of the base that takes
# SLVT.
write_def $flow_build/routed.def
route_extract routed
flow_read_slvt
set trim_swaps [flow_threshold_trim [flow_setting route_setup_margin] [flow_setting hold_margin]]

# ---- fill -------------------------------------------------------------------

# SLVT cells from the trim need fillers of their own implant beside them.
filler_placement [concat {*}[lmap flavour {L R SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement
set violations [flow_check_routing]

# ---- save -------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
flow_save final

# ---- final parasitics -------------------------------------------------------

route_extract final
flow_report route [concat [list overflow $overflow antennas $antennas router_drc $violations threshold_swaps $trim_swaps] \
  [ct_figures clk] [ct_figures pclk]]
