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
# between the rows, and global routing overflowed there. Each column has its
# own repeater instead, in the middle of the channel between the rows, where
# the pin of the lower engine and that of the mirrored upper engine face
# each other at the same x. It is fed by a trunk repeater in the band
# straight above it, and its own net makes the step to the two pins. The
# first 3 um of the band and the channel's rows next to the engines stay free
# for the clock and hold buffers of the engines' pins.
#
# One repeater per column, dropping its wire straight onto pins that lie
# 0.096 um apart (up to 250 in 24 um), left global routing too few M7 tracks
# over each group of pins. Wires were pushed up to 90 um aside on M6, and the
# lower pins' slew reached 515 ps at SS.
set block     [ord::get_db_block]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout   [flow_setting keepout]
set engines   [fp_macros bpr_engine *]
set west_x    [tcl::mathfunc::min {*}[lmap inst $engines { lindex [$inst getLocation] 0 }]]
set lower_y   [tcl::mathfunc::min {*}[lmap inst $engines { lindex [$inst getLocation] 1 }]]
set upper_y   [tcl::mathfunc::max {*}[lmap inst $engines { [$inst getBBox] yMin }]]
set array_top [tcl::mathfunc::max {*}[lmap inst $engines { lindex [fp_box $inst] 3 }]]

# Rows whose origin lies from bottom up to top, in dbu, lowest first.
proc rows_between {bottom top} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= $bottom && $y < $top} {
      lappend rows [list $y $row]
    }
  }
  lsort -integer -index 0 $rows
}

set band_rows    [rows_between [expr {round(($array_top + $keepout + 3.0) * $dbu)}] [[$block getDieArea] yMax]]
set lower_top    [tcl::mathfunc::min {*}[lmap inst $engines { [$inst getBBox] yMax }]]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# The sites at or left of x in the first of the rows where they are free, or
# failing that a cell's width or more to either side. Rows that stop short of
# x are tried at their nearest end.
proc place_slot {rows x width} {
  global taken
  for {set attempt 0} {$attempt < 40} {incr attempt} {
    set shift [expr {($attempt + 1) / 2 * ($attempt % 2 ? 1 : -1) * $width}]
    foreach entry $rows {
      lassign $entry y row
      set step   [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set box    [$row getBBox]
      set x0     [expr {min(max($x + $shift, [$box xMin]), [$box xMax] - $width)}]
      set x0     [expr {$origin + (($x0 - $origin) / $step) * $step}]
      set x1     [expr {$x0 + $width}]
      if {$x0 < [$box xMin]} {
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
  }
  error "place: no room for a fill repeater at [flow_um $x] um"
}

# A buffer for the pins, fixed at a slot from place_slot.
proc place_repeater {pins cell name slot} {
  lassign $slot x y orient
  set block [ord::get_db_block]
  insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell -buffer_name $name \
    -location [list [flow_um $x] [flow_um $y]]
  foreach iterm [[[$block findITerm [lindex $pins 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set repeater [$iterm getInst]
    }
  }
  $repeater setOrient $orient
  $repeater setLocation $x $y
  $repeater setPlacementStatus FIRM
  return $repeater
}

proc pin_center {name} {
  set box [[[ord::get_db_block] findITerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc pin_offset {cell pin} {
  set box [[[[ord::get_db] findMaster $cell] findMTerm $pin] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# The supply straps on the layer that cross the box, widened by the margin
# and merged, in um from west to east.
proc strap_spans {box layer margin} {
  lassign $box x0 y0 x1 y1
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
          continue
        }
        lassign [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] { flow_um $value }] west south east north
        if {$east > $x0 && $west < $x1 && $north > $y0 && $south < $y1} {
          lappend spans [list [expr {$west - $margin}] [expr {$east + $margin}]]
        }
      }
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# A position measured along the free width between the spans, and back.
proc free_position {x spans} {
  set free $x
  foreach span $spans {
    lassign $span west east
    set free [expr {$free - max(0.0, min($x, $east) - $west)}]
  }
  return $free
}

proc real_position {free spans} {
  set x $free
  foreach span $spans {
    lassign $span west east
    if {$x >= $west} {
      set x [expr {$x + $east - $west}]
    }
  }
  return $x
}

# Positions in the given order, at least pitch apart and between low and high,
# each as near its own as that allows in the least squares (adjacent groups
# that violate the order are pooled).
proc spread_positions {positions pitch low high} {
  set blocks {}
  set index 0
  foreach position $positions {
    set sum   [expr {double($position) - $index * $pitch}]
    set count 1
    while {[llength $blocks]} {
      lassign [lindex $blocks end] last_sum last_count
      if {$last_sum / $last_count <= $sum / $count} {
        break
      }
      set sum    [expr {$sum + $last_sum}]
      set count  [expr {$count + $last_count}]
      set blocks [lrange $blocks 0 end-1]
    }
    lappend blocks [list $sum $count]
    incr index
  }
  set high [expr {$high - ($index - 1) * $pitch}]
  set spread {}
  set index 0
  foreach block $blocks {
    lassign $block sum count
    set start [expr {min(max($sum / $count, $low), $high)}]
    for {set member 0} {$member < $count} {incr member} {
      lappend spread [expr {$start + $index * $pitch}]
      incr index
    }
  }
  return $spread
}

# Upper and lower pin in each column, of the fill nets that reach both
# columns. scan_en reaches all four engines as well, but is left to repair.
set columns {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "bpr_engine" && [string match fill_* [[$iterm getMTerm] getName]]} {
      lassign [$inst getLocation] x y
      dict set pins [expr {$x == $west_x ? "west" : "east"}] [expr {$y == $lower_y ? "lower" : "upper"}] \
        [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength [concat {*}[dict values $pins]]] == 8} {
    dict for {column pair} $pins {
      dict lappend columns $column $pair
    }
  }
}

# The trunks share out the free width of M7 between the supply straps over
# the upper engine, beside it up to the middle of the channel between the
# columns, and up to fill_trunk_reach past the array's outer edge. Wires from
# the band to the lower engines' other pins cross the upper engines as well,
# over 130 of them across the west one. With the trunks kept over the engine
# alone, global routing still doubled some of them in length. Trunks under
# the straps of the band and the channel step round them there.
set trunk_cell   BUFx12f_ASAP7_75t_R
set trunk_width  [[[ord::get_db] findMaster $trunk_cell] getWidth]
set trunk_offset [pin_offset $trunk_cell Y]
set stub_cell    BUFx4f_ASAP7_75t_R
set stub_width   [[[ord::get_db] findMaster $stub_cell] getWidth]
set stub_offset  [pin_offset $stub_cell A]
set trunk_layer  [lindex [flow_setting engine_net_layers] 1]
set strap_margin 0.1
set reach        [flow_setting fill_trunk_reach]
lassign [fp_core] core_x core_y core_right core_top
set repeaters    {}
set trunk_nets   {}
set stub_nets    {}

dict for {column pairs} $columns {
  set pairs [lsort -command {apply {{a b} {
    expr {[pin_center [dict get $a lower]] - [pin_center [dict get $b lower]]}
  }}} $pairs]
  set engine [[$block findITerm [dict get [lindex $pairs 0] upper]] getInst]
  lassign [fp_box $engine] engine_x0 engine_y0 engine_x1 engine_y1
  set west   [expr {max($core_x + $keepout, $engine_x0 - $reach)}]
  set east   [expr {min($core_right - $keepout, $engine_x1 + $reach)}]
  foreach other $engines {
    lassign [fp_box $other] other_x0 other_y0 other_x1
    if {$other_x1 <= $engine_x0} {
      set west [expr {max($west, ($other_x1 + $engine_x0) / 2 + $strap_margin)}]
    } elseif {$other_x0 >= $engine_x1} {
      set east [expr {min($east, ($engine_x1 + $other_x0) / 2 - $strap_margin)}]
    }
  }
  set channel_rows {}
  set middle [expr {($lower_top + $upper_y) / 2}]
  foreach entry [rows_between $lower_top $upper_y] {
    set box [[lindex $entry 1] getBBox]
    if {[$box xMax] > [[$engine getBBox] xMin] && [$box xMin] < [[$engine getBBox] xMax]} {
      lappend channel_rows [list {*}$entry [expr {abs([lindex $entry 0] + [[[lindex $entry 1] getSite] getHeight] / 2 - $middle)}]]
    }
  }
  set channel_rows [lmap entry [lsort -integer -index 2 $channel_rows] { lrange $entry 0 1 }]
  set spans  [strap_spans [list $west $engine_y0 $east $engine_y1] $trunk_layer $strap_margin]
  set low    [free_position $west $spans]
  set high   [free_position $east $spans]
  set pitch  [expr {min([flow_setting fill_trunk_pitch], ($high - $low) / ([llength $pairs] - 1))}]
  set pins   [lmap pair $pairs { free_position [flow_um [pin_center [dict get $pair lower]]] $spans }]
  set trunks [lmap position [spread_positions $pins $pitch $low $high] { real_position $position $spans }]
  puts [format "place: %d %s trunks %.3f um apart on %.1f um of free %s" [llength $trunks] $column $pitch \
    [expr {$high - $low}] $trunk_layer]

  # The tracks that stay free along the whole path, from the channel
  # repeater's row to the trunk repeater's rows. The straps of the band and
  # of the channel stand at other x than the engine's own: spread over the
  # engine alone, the trunks under a band strap stepped round it at both
  # ends, and the router packed seven of them at the least pitch between
  # the straps' ends (two pins at 343 ps on the ninth top).
  set path_spans [strap_spans [list $west [expr {[flow_um $middle] - 1.0}] $east [expr {$array_top + $keepout + 8.0}]] \
    $trunk_layer $strap_margin]
  set path_low   [free_position $west $path_spans]
  set path_high  [free_position $east $path_spans]
  set path_pitch [expr {min([flow_setting fill_trunk_pitch], ($path_high - $path_low) / ([llength $pairs] - 1))}]
  set path_pins  [lmap pair $pairs { free_position [flow_um [pin_center [dict get $pair lower]]] $path_spans }]
  dict set path_trunks $column [lmap position [spread_positions $path_pins $path_pitch $path_low $path_high] {
    real_position $position $path_spans
  }]
  dict set path_rows $column $channel_rows
  puts [format "place: %d %s trunk paths %.3f um apart on %.1f um of free %s" [llength $trunks] $column \
    $path_pitch [expr {$path_high - $path_low}] $trunk_layer]

  foreach pair $pairs trunk $trunks {
    set upper [dict get $pair upper]
    set lower [dict get $pair lower]
    set trunk [expr {round($trunk * $dbu)}]

    set channel_repeater [place_repeater [list $upper $lower] $stub_cell fill_channel \
      [place_slot $channel_rows [expr {$trunk - $stub_offset}] $stub_width]]
    set trunk_repeater   [place_repeater [list [$channel_repeater getName]/A] $trunk_cell fill_trunk \
      [place_slot $band_rows [expr {$trunk - $trunk_offset}] $trunk_width]]

    foreach repeater [list $channel_repeater $trunk_repeater] {
      lappend repeaters [$repeater getName]
    }
    dict lappend path_pairs $column [list $channel_repeater $trunk_repeater]
    lappend stub_nets  [[[$channel_repeater findITerm Y] getNet] getName]
    lappend trunk_nets [[[$trunk_repeater findITerm Y] getNet] getName]
  }
}
set repeater_nets [concat $trunk_nets $stub_nets]
set_dont_touch [get_cells $repeaters]
set_dont_touch [get_nets $repeater_nets]
flow_hook upper_layer_nets [get_nets $trunk_nets] [flow_setting engine_net_layers]
flow_hook upper_layer_nets [get_nets $stub_nets] [flow_setting fill_stub_layers]
puts "place: [llength $repeaters] fill repeaters, [llength $trunk_nets] trunks"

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

# ---- trunk paths ------------------------------------------------------------

# The fill repeaters move to the tracks that are free along the trunks'
# whole path once global placement is done. Placed there before it, they
# changed the whole placement, and the clock tree built on it came out
# about 68 ps longer, which left the candidate inputs 10 ps short.
array unset taken
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$inst getName] ni $repeaters} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
set path_moved 0
dict for {column pairs} $path_pairs {
  foreach pair $pairs trunk [dict get $path_trunks $column] {
    lassign $pair channel_repeater trunk_repeater
    set trunk [expr {round($trunk * $dbu)}]
    foreach repeater $pair rows [list [dict get $path_rows $column] $band_rows] \
        offset [list $stub_offset $trunk_offset] width [list $stub_width $trunk_width] {
      lassign [place_slot $rows [expr {$trunk - $offset}] $width] x y orient
      if {[list $x $y] ne [$repeater getLocation]} {
        incr path_moved
      }
      $repeater setPlacementStatus PLACED
      $repeater setOrient $orient
      $repeater setLocation $x $y
      $repeater setPlacementStatus FIRM
    }
  }
}
puts "place: $path_moved fill repeaters moved to the trunk paths"

# ---- gated outputs ----------------------------------------------------------

# Each gated output's port gate flop and the AND gate after it are moved next
# to the output's pin, since their paths to the pins would otherwise cross
# the die. cand_ready leaves at 65% of the period, so its register goes there
# too. Legalization and repair follow.

# Logic cells reached backward from the nets through drivers, and the
# registers where the search stops
proc place_cone {nets} {
  set cells {}
  set registers {}
  set frontier $nets
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isOutputSignal] || [$master isBlock] || $inst in $cells} {
          continue
        }
        if {[$master isSequential]} {
          lappend registers $inst
          continue
        }
        lappend cells $inst
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  list $cells [lsort -unique $registers]
}

# Moves a port's output cone and the named registers that feed it
proc place_beside_pin {block port registers} {
  set bterm [$block findBTerm $port]
  lassign [place_cone [list [$bterm getNet]]] cells found
  set moved $cells
  foreach pattern $registers {
    set matched {}
    foreach inst $found {
      if {[string match $pattern [$inst getName]] || [string match $pattern [[$inst getMaster] getName]]} {
        lappend matched $inst
      }
    }
    if {[llength $matched] != 1} {
      error "place: $port comes from [llength $matched] registers matching $pattern, expected one"
    }
    lappend moved {*}$matched
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x   [expr {[$pin xMax] + 2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach inst $moved {
    $inst setLocation $x $y
  }
  puts "place: [llength $moved] cells of $port moved next to its pin"
}

set block [ord::get_db_block]
place_beside_pin $block cand_ready {u_cand.cand_ready* DFFASRHQN*}
foreach port {ref_ready src_ready res_valid} {
  place_beside_pin $block $port {DFFASRHQN*}
}

# ---- candidate inputs -------------------------------------------------------

# The candidate inputs arrive at 65% of the period, and their hold buffers
# take most of the rest, so the registers that take them, and the gates up
# to those registers, go next to their pins too. In the first routed top the
# placer had left them up to 70 um inside, which cost 50 ps on each port.
proc place_inputs_beside_pins {block pattern} {
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set cells {}
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || $inst in $cells} {
            continue
          }
          lappend cells $inst
          if {[[$inst getMaster] isSequential]} {
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x   [expr {[$pin xMax] + 2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach inst $cells {
      $inst setLocation $x $y
    }
    incr moved [llength $cells]
  }
  puts "place: $moved cells behind the $pattern pins moved next to them"
}

place_inputs_beside_pins $block {cand_data*}
place_inputs_beside_pins $block cand_valid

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
