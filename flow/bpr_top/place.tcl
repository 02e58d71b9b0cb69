# ----------------------------------------------------------------------------
# place.tcl
# Top placement, scan stitching and first repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source flow/floorplan_util.tcl

# ---- design -----------------------------------------------------------------

# The top is placed with ideal clocks, so it reads the engine's views
# written with the engine's own tree ideal as well.
set flow_engine_clock ideal
flow_read_stage floorplan
flow_constraints
flow_dont_use
flow_routing_layers

# ---- fill repeaters ---------------------------------------------------------

# Each fill net reaches the same pin of all four engines. Routed as one tree,
# these wires ran down the channel between the columns and along the one
# between the rows, and global routing overflowed there. A repeater for each
# column, fixed in the fill band straight above the pins, sends each wire down
# across the upper engine instead. The first 3 um of the band stay free for
# the clock and hold buffers of the upper engines' pins.
set block     [ord::get_db_block]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set engines   [fp_macros bpr_engine *]
set west_x    [tcl::mathfunc::min {*}[lmap inst $engines { lindex [$inst getLocation] 0 }]]
set array_top [tcl::mathfunc::max {*}[lmap inst $engines { lindex [fp_box $inst] 3 }]]
set band_y    [expr {round(($array_top + [flow_setting keepout] + 3.0) * $dbu)}]

set band_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $band_y} {
    lappend band_rows [list $y $row]
  }
}
set band_rows [lsort -integer -index 0 $band_rows]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# The sites at or left of x in the lowest band row where they are free.
proc place_slot {x width} {
  global band_rows taken
  foreach entry $band_rows {
    lassign $entry y row
    set step   [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x0     [expr {$origin + (($x - $origin) / $step) * $step}]
    set x1     [expr {$x0 + $width}]
    if {$x0 < [[$row getBBox] xMin] || $x1 > [[$row getBBox] xMax]} {
      continue
    }
    set free 1
    foreach span [expr {[info exists taken($y)] ? $taken($y) : {}}] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend taken($y) [list $x0 $x1]
      return [list $x0 $y [$row getOrient]]
    }
  }
  error "place: no room in the fill band for a repeater at [flow_um $x] um"
}

# Pin groups, one for each column, of the nets that reach both columns.
set groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set columns {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "bpr_engine"} {
      set column [expr {[lindex [$inst getLocation] 0] == $west_x ? "west" : "east"}]
      dict lappend columns $column [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[dict size $columns] == 2 && ![get_property [get_pins [lindex [dict values $columns] 0 0]] is_clock]} {
    lappend groups {*}[dict values $columns]
  }
}

set repeater_cell  BUFx12f_ASAP7_75t_R
set repeater_width [[[ord::get_db] findMaster $repeater_cell] getWidth]
set repeaters {}
set repeater_nets {}
foreach pins $groups {
  set pin [[$block findITerm [lindex $pins 0]] getBBox]
  lassign [place_slot [expr {([$pin xMin] + [$pin xMax]) / 2}] $repeater_width] x y orient
  insert_buffer -load_pins [get_pins $pins] -buffer_cell $repeater_cell -buffer_name fill_repeater \
    -location [list [flow_um $x] [flow_um $y]]
  foreach iterm [[[$block findITerm [lindex $pins 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set repeater [$iterm getInst]
    }
  }
  $repeater setOrient $orient
  $repeater setLocation $x $y
  $repeater setPlacementStatus FIRM
  lappend repeaters [$repeater getName]
  lappend repeater_nets [[[$repeater findITerm Y] getNet] getName]
}
set_dont_touch [get_cells $repeaters]
set_dont_touch [get_nets $repeater_nets]
flow_hook upper_layer_nets [get_nets $repeater_nets] [flow_setting engine_net_layers]
puts "place: [llength $repeaters] fill repeaters"

# ---- engine nets ------------------------------------------------------------

# The other wires to the engines keep to the upper layers too.
set engine_nets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == bpr_engine"]] {
  set net [get_nets -of_objects $pin]
  if {[llength $net] && ![get_property $pin is_clock] && [get_full_name $net] ni [concat VDD VSS $repeater_nets]} {
    lappend engine_nets [get_full_name $net]
  }
}
set engine_nets [get_nets [lsort -unique $engine_nets]]
puts "place: [llength $engine_nets] nets to the engines"
flow_hook upper_layer_nets $engine_nets [flow_setting engine_net_layers]

# ---- placement --------------------------------------------------------------

# The timing-driven placement comes before the chains. Chains stitched from a
# placement by wire length alone tied each flop to neighbours of that
# placement and held it there against timing, so that registers of one stage
# stayed spread over the die.
set density 0.60
global_placement -timing_driven -routability_driven -density $density

# ---- candidate ready --------------------------------------------------------

# The candidate flags arrive at 65% of the period and cand_ready leaves at
# 65%, so its register and the gates between that register and the candidate
# pins are moved next to the pins. Only the ready state, which comes from
# registers, then crosses to the dispatcher. Legalization and repair follow.

# Logic cells reached from the nets, forward through inputs or backward
# through drivers, and the registers where the search stops
proc place_cone {nets direction} {
  set cells {}
  set registers {}
  set frontier $nets
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set entered [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$entered || [$master isBlock] || $inst in $cells} {
          continue
        }
        if {[$master isSequential]} {
          lappend registers $inst
          continue
        }
        lappend cells $inst
        foreach other [$inst getITerms] {
          set leaves [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$leaves && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  list $cells [lsort -unique $registers]
}

set block      [ord::get_db_block]
set ready_port [$block findBTerm cand_ready]
lassign [place_cone [list [$ready_port getNet]] backward] output_cells ready_register
if {[llength $ready_register] != 1} {
  error "place: cand_ready comes from [llength $ready_register] registers, expected one"
}
set flag_nets [lmap port {cand_valid cand_data[8] cand_data[9] cand_data[10]} { [$block findBTerm $port] getNet }]
lassign [place_cone $flag_nets forward] flag_cells
lassign [place_cone [list [[$ready_register findITerm D] getNet]] backward] ready_cells

set moved [concat $ready_register $output_cells]
foreach inst $flag_cells {
  if {$inst in $ready_cells} {
    lappend moved $inst
  }
}
set pin   [lindex [[lindex [$ready_port getBPins] 0] getBoxes] 0]
set x     [expr {[$pin xMax] + 2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set y     [expr {([$pin yMin] + [$pin yMax]) / 2}]
foreach inst $moved {
  $inst setLocation $x $y
}
puts "place: cand_ready register and [expr {[llength $moved] - 1}] cells moved next to the candidate pins"

# ---- scan chains ------------------------------------------------------------

# Chains 0 to 31 are the engines' own, 8 each, passed to the top's ports.
# The top's clk flops form chains 32 to 35 and its pclk flops chain 36.
scan_pass_block bpr_engine 8
scan_stitch {{clk 32 4} {pclk 36 1}}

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
