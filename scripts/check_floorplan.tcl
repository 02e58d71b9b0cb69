# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------------

# LEVEL=bpr_engine FLOORPLAN_DEF=... PLACED_DEF=... openroad -exit scripts/check_floorplan.tcl

source flow/kit.tcl
source flow/settings.tcl

set level         $::env(LEVEL)
set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def    $::env(PLACED_DEF)
set build_dir     [file dirname $placed_def]

# ---- targets ----------------------------------------------------------------

set target(utilization) 0.62
set target(tolerance)   0.01
set target(keepout)     2.0
set target(channel)     12.0
set target(bpr_engine.aspect)        1.3
set target(bpr_engine.signal_layers) {M2 M6}
set target(bpr_engine.supply_layer)  M6
set target(bpr_engine.chains)        8
set target(bpr_top.aspect)           1.5
set target(bpr_top.signal_layers)    {M2 M7}
set target(bpr_top.supply_layer)     M9
set target(bpr_top.chains)           37

# ---- results ----------------------------------------------------------------

set failures 0
set checks   0

proc result {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc near {value wanted tolerance} {
  expr {abs($value - $wanted) <= $tolerance}
}

# ---- settings ---------------------------------------------------------------

result settings/utilization [near $setting($level.utilization) $target(utilization) 1e-9] \
  "flow starts at $setting($level.utilization), target $target(utilization)"
result settings/aspect [near $setting($level.aspect) $target($level.aspect) 1e-9] \
  "flow aspect $setting($level.aspect), target $target($level.aspect)"
result settings/keepout [expr {$setting($level.keepout) >= $target(keepout)}] \
  "flow keep-out $setting($level.keepout) um, at least $target(keepout)"
result settings/signal_layers [expr {$setting($level.signal_layers) eq $target($level.signal_layers)}] \
  "flow routes on [join $setting($level.signal_layers) ..], target [join $target($level.signal_layers) ..]"
result settings/supply_layer [expr {$setting($level.supply_layer) eq $target($level.supply_layer)}] \
  "flow puts supply pins on $setting($level.supply_layer), target $target($level.supply_layer)"
if {$level eq "bpr_top"} {
  result settings/channel [expr {$setting($level.channel) <= $target(channel)}] \
    "flow channel $setting($level.channel) um, at most $target(channel)"
}

# ---- views ------------------------------------------------------------------

read_lef -tech [kit_tech_lef]
foreach file [concat [kit_cell_lef {L R SL}] [kit_macro_lef $level]] {
  read_lef -library $file
}
if {$level eq "bpr_top"} {
  read_lef -library $::env(ENGINE_BUILD_DIR)/bpr_engine.lef
}
read_def $placed_def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc box {object} {
  set b [$object getBBox]
  list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ---- starting utilization ---------------------------------------------------

# Cells and macros of the floorplan's DEF, before placement and repair.
set area 0.0
set listing [open $floorplan_def]
set in_components 0
while {[gets $listing line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "check: $floorplan_def uses $name, which no LEF holds"
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $listing
set start [expr {$area / ($core_width * $core_height)}]
result utilization/start [near $start $target(utilization) $target(tolerance)] \
  [format "%.1f%% at the floorplan, target %.0f%%" [expr {100 * $start}] [expr {100 * $target(utilization)}]]

# ---- outline ----------------------------------------------------------------

set aspect [expr {$core_height / $core_width}]
result outline/aspect [near $aspect $target($level.aspect) [expr {0.01 * $target($level.aspect)}]] \
  [format "core %.2f x %.2f um, height over width %.3f, target %.2f" $core_width $core_height $aspect $target($level.aspect)]

# ---- keep-outs --------------------------------------------------------------

# No cell may lie within the keep-out of a macro, taps and end caps included.
set keepout [expr {$target(keepout) - 0.01}]
set intruders {}
foreach macro $macros {
  lassign [box $macro] x0 y0 x1 y1
  set x0 [expr {$x0 - $keepout}]
  set y0 [expr {$y0 - $keepout}]
  set x1 [expr {$x1 + $keepout}]
  set y1 [expr {$y1 + $keepout}]
  foreach cell $cells {
    lassign [box $cell] cx0 cy0 cx1 cy1
    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
      lappend intruders "[$cell getName] by [$macro getName]"
    }
  }
}
result macros/keepout [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lindex $intruders 0]" : "no cell within $target(keepout) um of [llength $macros] macros"}]

# ---- macros -----------------------------------------------------------------

proc of_master {insts master {pattern *}} {
  set found {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

proc placed_as {insts orient side} {
  global core_x0 core_x1
  set faults {}
  foreach inst $insts {
    lassign [box $inst] x0 y0 x1 y1
    if {[$inst getOrient] ne $orient} {
      lappend faults "[$inst getName] is turned [$inst getOrient], not $orient"
    }
    if {$side eq "west" && $x0 - $core_x0 > 0.1 || $side eq "east" && $core_x1 - $x1 > 0.1} {
      lappend faults "[$inst getName] is not on the $side edge of the core"
    }
  }
  return $faults
}

if {$level eq "bpr_engine"} {
  set l0     [of_master $macros fakeram7_64x256 *u_win_l0_b*]
  set l1     [of_master $macros fakeram7_64x256 *u_win_l1_b*]
  set source {}
  foreach inst [of_master $macros fakeram7_64x256] {
    if {![regexp {u_win_l[01]_b} [$inst getName]]} {
      lappend source $inst
    }
  }
  set costs  [of_master $macros fakeregfile_128x64]
  result macros/count [expr {[llength $l0] == 2 && [llength $l1] == 2 && [llength $source] == 1 && [llength $costs] == 1}] \
    "[llength $l0] L0, [llength $l1] L1, [llength $source] source, [llength $costs] cost macros"
  set faults [concat [placed_as $l0 MY west] [placed_as $source MY west] [placed_as $l1 R0 east] [placed_as $costs R0 east]]
  # The window stacks stand at the top of their edges: each window macro's
  # centre lies in the north half of the core.
  foreach inst [concat $l0 $l1] {
    lassign [box $inst] macro_x0 macro_y0 macro_x1 macro_y1
    if {($macro_y0 + $macro_y1) / 2 < $core_y0 + $core_height / 2} {
      lappend faults "[$inst getName] is not in the north half"
    }
  }
  foreach inst [concat $source $costs] {
    if {[lindex [box $inst] 1] - $core_y0 > 0.1} {
      lappend faults "[$inst getName] is not on the south edge"
    }
  }
  result macros/placement [expr {$faults eq ""}] \
    [expr {$faults eq "" ? "L0 stack west (MY), L1 stack east (R0), source and cost buffer south, pins facing the centre" : [lindex $faults 0]}]
} else {
  set engines [of_master $macros bpr_engine]
  set windows [of_master $macros fakeram7_256x256]
  set regions [of_master $macros fakeram_256x128]
  result macros/count [expr {[llength $engines] == 4 && [llength $windows] == 4 && [llength $regions] == 4}] \
    "[llength $engines] engines, [llength $windows] window and [llength $regions] region macros"

  # Engines: a 2x2 array in the south-east, lower row R0, upper row MX, with
  # plain channels.
  set faults {}
  set xs {}
  set ys {}
  set lower_row [tcl::mathfunc::min {*}[lmap inst $engines { lindex [box $inst] 1 }]]
  foreach inst $engines {
    lassign [box $inst] x0 y0 x1 y1
    lappend xs [list $x0 $x1]
    lappend ys [list $y0 $y1]
    set orient [expr {$y0 == $lower_row ? "R0" : "MX"}]
    if {[$inst getOrient] ne $orient} {
      lappend faults "[$inst getName] is turned [$inst getOrient], not $orient"
    }
  }
  set columns [lsort -unique -real -index 0 $xs]
  set rows    [lsort -unique -real -index 0 $ys]
  if {[llength $columns] != 2 || [llength $rows] != 2} {
    lappend faults "the engines do not form a 2x2 array"
  } else {
    set across [expr {[lindex $columns 1 0] - [lindex $columns 0 1]}]
    set up     [expr {[lindex $rows 1 0] - [lindex $rows 0 1]}]
    if {$core_x1 - [lindex $columns 1 1] > $target(channel)} {
      lappend faults "the array stands more than $target(channel) um off the east edge"
    }
    if {[lindex $rows 0 0] - $core_y0 < $setting(bpr_top.south_band) - 0.1} {
      lappend faults "the array leaves no south band of $setting(bpr_top.south_band) um"
    }
    result channels [expr {$across > 0 && $across <= $target(channel) + 1e-6 && $up > 0 && $up <= $target(channel) + 1e-6}] \
      [format "%.2f um between columns, %.2f um between rows, at most %.0f" $across $up $target(channel)]
  }
  result engines/placement [expr {$faults eq ""}] [expr {$faults eq "" ? "2x2 array in the south-east, lower row R0, upper row MX" : [lindex $faults 0]}]

  # Macros: one row along the north edge, in pairs whose pins face each other.
  set faults {}
  set row [lsort -real -index 1 [lmap inst [concat $windows $regions] { list $inst [lindex [box $inst] 0] }]]
  foreach {west east} [lmap pair $row { lindex $pair 0 }] {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend faults "[$west getName] and [$east getName] do not face each other"
    }
  }
  foreach inst [concat $windows $regions] {
    if {$core_y1 - [lindex [box $inst] 3] > 0.3} {
      lappend faults "[$inst getName] is not on the north edge"
    }
  }
  result macros/placement [expr {$faults eq ""}] [expr {$faults eq "" ? "row of facing pairs on the north edge" : [lindex $faults 0]}]
}

# ---- pins -------------------------------------------------------------------

proc pin_edge {bterm} {
  global die_x1 die_y1
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set x0 [um [$shape xMin]]
      set y0 [um [$shape yMin]]
      set x1 [um [$shape xMax]]
      set y1 [um [$shape yMax]]
      if {$x0 <= 0.01} { lappend edges west }
      if {$x1 >= $die_x1 - 0.01} { lappend edges east }
      if {$y0 <= 0.01} { lappend edges south }
      if {$y1 >= $die_y1 - 0.01} { lappend edges north }
    }
  }
  lsort -unique $edges
}

proc pin_x {bterm} {
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  um [expr {([$shape xMin] + [$shape xMax]) / 2}]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

if {$level eq "bpr_engine"} {
  set sides {* north}
} else {
  set sides {
    cand_* west  res_* west  clk west  rst_n west
    ref_* north  src_* north
    apb_* south  pclk south  presetn south  scan_* west
  }
}

set misplaced {}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_pins $bterm
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {[pin_edge $bterm] ne $side} {
        lappend misplaced "$name on [pin_edge $bterm], not $side"
      }
      break
    }
  }
}
result pins/sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins, such as [lindex $misplaced 0]" : "[llength $signal_pins] signal pins on their edges"}]

# The engine's fill pins lie in order along the north edge: L0 to the west,
# L1 to the east, all others between them.
if {$level eq "bpr_engine"} {
  set groups {l0 {} mid {} l1 {}}
  foreach bterm $signal_pins {
    set name [$bterm getName]
    set group [expr {[string match fill_l0_* $name] ? "l0" : [string match fill_l1_* $name] ? "l1" : "mid"}]
    dict lappend groups $group [pin_x $bterm]
  }
  set l0_east  [tcl::mathfunc::max {*}[dict get $groups l0]]
  set mid_west [tcl::mathfunc::min {*}[dict get $groups mid]]
  set mid_east [tcl::mathfunc::max {*}[dict get $groups mid]]
  set l1_west  [tcl::mathfunc::min {*}[dict get $groups l1]]
  result pins/order [expr {$l0_east < $mid_west && $mid_east < $l1_west}] \
    [format "L0 fill to %.1f um, others %.1f to %.1f um, L1 fill from %.1f um" $l0_east $mid_west $mid_east $l1_west]
}

# ---- layers -----------------------------------------------------------------

set tech [ord::get_db_tech]
lassign $target($level.signal_layers) bottom top
set lowest  [[$tech findLayer $bottom] getRoutingLevel]
set highest [[$tech findLayer $top] getRoutingLevel]
set off_range {}
set supply_faults {}
foreach bterm [$block getBTerms] {
  foreach layer [pin_layers $bterm] {
    set routing [[$tech findLayer $layer] getRoutingLevel]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne $target($level.supply_layer)} {
        lappend supply_faults "[$bterm getName] on $layer"
      }
    } elseif {$routing < $lowest || $routing > $highest} {
      lappend off_range "[$bterm getName] on $layer"
    }
  }
}
result layers/signal_pins [expr {[llength $off_range] == 0}] \
  [expr {[llength $off_range] ? "[llength $off_range] pins, such as [lindex $off_range 0]" : "all within $bottom..$top"}]
result layers/supply_pins [expr {[llength $supply_faults] == 0}] \
  [expr {[llength $supply_faults] ? [lindex $supply_faults 0] : "VDD and VSS pins on $target($level.supply_layer)"}]

# ---- scan chains ------------------------------------------------------------

proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set next [$inst findITerm CLK]
        } else {
          foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
              set next $pin
              break
            }
          }
        }
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# The scan input that a net feeds, through buffers and inverters that repair
# may have added.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$iterm isInputSignal] && [[$inst getMaster] isBlock] && [string match {scan_in\[*\]} [[$iterm getMTerm] getName]]} {
      lappend found [list block $iterm]
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set synchronizers {}
if {[file exists $build_dir/synchronizers.txt]} {
  set listing [open $build_dir/synchronizers.txt]
  set synchronizers [lsearch -all -inline -not -exact [split [read $listing] "\n"] ""]
  close $listing
}

set chains 0
set chained {}
set faults {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} {
    dict set scan_inputs $number $bterm
  }
}
foreach number [lsort -integer [dict keys $scan_inputs]] {
  set bterm [dict get $scan_inputs $number]
  set net [$bterm getNet]
  set domains {}
  set length 0
  set end ""
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "chain $number branches or stops after $length flops, at net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "block"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> inner
      set net [[$inst findITerm scan_out\[$inner\]] getNet]
      dict set domains "[$inst getName] chain $inner" 1
      continue
    }
    set name [string map {\\ ""} [$object getName]]
    foreach path $synchronizers {
      if {[string first "$path." $name] == 0} {
        lappend faults "chain $number passes the synchronizer $path"
      }
    }
    dict set domains [clock_port [$object findITerm CLK]] 1
    dict set chained [$object getName] 1
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$number\]"} {
    lappend faults "chain $number ends at '$end', not scan_out\[$number\]"
    continue
  }
  if {[dict size $domains] != 1} {
    lappend faults "chain $number mixes [join [dict keys $domains] {, }]"
    continue
  }
  incr chains
}

set loose 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
if {$loose} {
  lappend faults "$loose scan flops are in no chain"
}
result scan/chains [expr {$chains == $target($level.chains)}] "$chains whole chains, target $target($level.chains)"
result scan/structure [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" : "[dict size $chained] flops, one clock per chain, no synchronizer"}]

# ---- verdict ----------------------------------------------------------------

if {$failures} {
  puts "check_floorplan $level: $failures of $checks checks failed"
  exit 1
}
puts "check_floorplan $level: all $checks checks passed"
exit 0
