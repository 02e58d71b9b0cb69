# ----------------------------------------------------------------------------
# common.tcl
# Views, constraints, saving and reports for every stage
# ----------------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl

set flow_level $::env(LEVEL)
set flow_build $::env(BUILD_DIR)
set flow_engine_build [expr {[info exists ::env(ENGINE_BUILD_DIR)] ? $::env(ENGINE_BUILD_DIR) : "build/bpr_engine"}]
file mkdir $flow_build

# ---- hooks ------------------------------------------------------------------

# The tool's own settings live outside the flow, in an optional file of
# hook_* procs. flow_hook calls one where the flow has a place for it, and
# flow_step runs a command through a hook of its name where there is one.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc flow_hook {name args} {
  if {[info commands hook_$name] ne ""} {
    hook_$name {*}$args
  }
}

proc flow_step {command args} {
  if {[info commands hook_$command] ne ""} {
    hook_$command {*}$args
  } else {
    $command {*}$args
  }
}

# ---- units ------------------------------------------------------------------

proc flow_um {length} {
  expr {double($length) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc flow_um2 {area} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double($area) / $dbu / $dbu}
}

# ---- views ------------------------------------------------------------------

# The stages time setup at the slow corner and hold at the fast one. The
# typical corner serves the engine's views. The macros have a typical view
# only, which serves every corner.
set flow_kit_corners   {ss SS tt TT ff FF}
set flow_stage_corners {ss ff}

# The top's floorplan and placement time both levels with ideal clocks, so
# they read the engine's views written with its own tree ideal as well. Read
# with ideal clocks, the views of the built tree took each input of the
# engine for about 380 ps later than it is. The clock tree stages read those.
set flow_engine_clock propagated

proc flow_read_liberty {{corners ""}} {
  global flow_level flow_kit_corners flow_stage_corners flow_engine_build flow_engine_clock
  if {$corners eq ""} {
    set corners $flow_stage_corners
  }
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get $flow_kit_corners $corner]
    foreach file [kit_liberty $kit_corner] {
      read_liberty -corner $corner $file
    }
    foreach file [kit_macro_liberty $flow_level] {
      read_liberty -corner $corner $file
    }
    if {$flow_level eq "bpr_top"} {
      set view [expr {$flow_engine_clock eq "ideal" ? "bpr_engine_ideal_$corner" : "bpr_engine_$corner"}]
      read_liberty -corner $corner $flow_engine_build/$view.lib
    }
  }
}

proc flow_read_lef {} {
  global flow_level flow_engine_build
  read_lef -tech [kit_tech_lef]
  foreach file [kit_cell_lef] {
    read_lef -library $file
  }
  foreach file [kit_macro_lef $flow_level] {
    read_lef -library $file
  }
  if {$flow_level eq "bpr_top"} {
    read_lef -library $flow_engine_build/bpr_engine.lef
  }
}

# A new design from the synthesized netlist.
proc flow_read_netlist {netlist} {
  global flow_level
  flow_read_lef
  flow_read_liberty
  read_verilog $netlist
  link_design $flow_level
}

# A saved stage of this level, at both corners or at those given.
proc flow_read_stage {stage {corners ""}} {
  global flow_build
  flow_read_liberty $corners
  read_db $flow_build/$stage.odb
  if {[flow_holds_slvt]} {
    flow_read_slvt $corners
  }
}

# ---- SLVT -------------------------------------------------------------------

# The repairs of the base's layout use LVT and RVT. The top's last step on
# the routed wires may take SLVT, so a database that holds the SLVT layouts
# also gets their timing views, and the repairs before it never see them.
proc flow_slvt_library {} {
  file rootname [file tail [kit_cell_lef {SL}]]
}

proc flow_holds_slvt {} {
  expr {[[ord::get_db] findLib [flow_slvt_library]] ne "NULL"}
}

proc flow_read_slvt {{corners ""}} {
  global flow_kit_corners flow_stage_corners
  if {![flow_holds_slvt]} {
    read_lef -library [kit_cell_lef {SL}]
  }
  if {$corners eq ""} {
    set corners $flow_stage_corners
  }
  foreach corner $corners {
    foreach file [kit_liberty [dict get $flow_kit_corners $corner] {SL}] {
      read_liberty -corner $corner $file
    }
  }
}

# ---- constraints ------------------------------------------------------------

proc flow_constraints {{mode func}} {
  global flow_level kit_dir
  set suffix [expr {$mode eq "func" ? "" : ".$mode"}]
  read_sdc constraints/$flow_level$suffix.sdc
  source $kit_dir/setRC.tcl
  flow_wire_estimates
  flow_hook after_constraints
}

proc flow_setting {name} {
  global setting flow_level
  return $setting($flow_level.$name)
}

# The platform prices every signal wire at the mean of the lower layers. The
# top's wires are long and mostly run higher up, so they are priced from the
# layers that its setting names.
proc flow_wire_estimates {} {
  global setting flow_level
  if {[info exists setting($flow_level.signal_wire_layers)]} {
    set_wire_rc -signal -layers $setting($flow_level.signal_wire_layers)
  }
}

proc flow_routing_layers {} {
  lassign [flow_setting signal_layers] bottom top
  lassign [flow_setting clock_layers] clock_bottom clock_top
  set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
}

# Checks the routed design against the rules, writes the markers beside the
# stage's files and returns their count.
proc flow_check_routing {} {
  global flow_build
  set file $flow_build/route_check.rpt
  drt::check_drc -output_file $file
  set listing [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $listing]]
  close $listing
  return $count
}

# ---- cells ------------------------------------------------------------------

# Only the flavours of synthesis may be used, and nothing that the kit bars
# for routing or that has no scan twin.
proc flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
}

proc flow_std_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isPad]} {
      lappend cells $inst
    }
  }
  return $cells
}

# ---- saving -----------------------------------------------------------------

proc flow_save {stage} {
  global flow_build
  write_db  $flow_build/$stage.odb
  write_def $flow_build/$stage.def
}

# ---- threshold trim ---------------------------------------------------------

# Each endpoint short of the setup target at SS gets threshold swaps on its
# worst path, one cell at a time and the best first, while its own hold at
# FF stays over the hold target, the design's worst hold does not fall below
# it and the total negative slack does not grow. RVT buffers and cells that
# must not be touched are left out.
# A swap keeps the footprint and the wires, so nothing is placed or routed
# again, and the SLVT views must be loaded first.
proc flow_slack {pin side scene} {
  with_output_to_variable text {
    report_checks -to $pin -path_delay $side -scenes $scene -format end -digits 3
  }
  if {![regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $text -> slack]} {
    error "trim: no $side slack at [get_full_name $pin] in:\n$text"
  }
  return $slack
}

proc flow_worst_figure {command pattern} {
  with_output_to_variable text { {*}$command -digits 3 }
  if {![regexp $pattern $text -> value]} {
    error "trim: no figure from $command in:\n$text"
  }
  return $value
}

proc flow_path_cells {pin} {
  with_output_to_variable text {
    report_checks -to $pin -path_delay max -scenes ss -digits 3
  }
  set cells {}
  set data 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[string match "*external delay*" $line] || [string match "*/CLK (*" $line]} {
      set data 1
    }
    if {$data && [regexp {\s(\S+)/\S+ \((\S+)\)\s*$} $line -> inst master]} {
      lappend cells $inst
    }
  }
  lappend cells [get_full_name [get_cells -of_objects $pin]]
  lsort -unique $cells
}

proc flow_flavours {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> stem flavour]} {
    return {}
  }
  set found {}
  foreach other {L R SL} {
    set name ${stem}_ASAP7_75t_$other
    if {$other eq $flavour || ([string match BUF* $stem] && $other eq "R")} {
      continue
    }
    if {[get_lib_cells -quiet */$name] ne ""} {
      lappend found $name
    }
  }
  return $found
}

proc flow_threshold_trim {setup_target hold_target} {
  set swaps 0
  with_output_to_variable text {
    report_checks -path_delay max -scenes ss -group_path_count 100 -slack_max $setup_target -format end -digits 3
  }
  set endpoints {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)/(\S+) \(\S+\)\s+\S+\s+\S+\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> inst term]} {
      lappend endpoints $inst/$term
    }
  }
  puts "trim: [llength $endpoints] endpoints under $setup_target ps of setup at SS"
  foreach name $endpoints {
    set pin [get_pins $name]
    while {1} {
      set setup [flow_slack $pin max ss]
      if {$setup >= $setup_target} {
        break
      }
      set worst_hold [flow_worst_figure {report_worst_slack -min} {worst slack \S+ (-?[0-9.]+)}]
      set tns        [flow_worst_figure {report_tns} {tns \S+ (-?[0-9.]+)}]
      set best {}
      foreach cell [flow_path_cells $pin] {
        set inst   [get_cells $cell]
        set master [get_property $inst ref_name]
        if {[[[ord::get_db_block] findInst $cell] isDoNotTouch]} {
          continue
        }
        foreach other [flow_flavours $master] {
          replace_cell $inst [get_lib_cells */$other]
          set new_setup [flow_slack $pin max ss]
          set new_hold  [flow_slack $pin min ff]
          set new_worst [flow_worst_figure {report_worst_slack -min} {worst slack \S+ (-?[0-9.]+)}]
          set new_tns   [flow_worst_figure {report_tns} {tns \S+ (-?[0-9.]+)}]
          replace_cell $inst [get_lib_cells */$master]
          if {$new_setup > $setup && $new_hold >= $hold_target && $new_worst >= min($hold_target, $worst_hold)
              && $new_tns >= $tns && ($best eq "" || $new_setup > [lindex $best 2])} {
            set best [list $cell $other $new_setup $new_hold]
          }
        }
      }
      if {$best eq ""} {
        puts "trim: $name left at $setup ps of setup, no swap helps"
        break
      }
      lassign $best cell other new_setup new_hold
      replace_cell [get_cells $cell] [get_lib_cells */$other]
      incr swaps
      puts "trim: $cell to $other, setup at $name $setup to $new_setup ps, hold $new_hold ps"
    }
  }
  puts "trim: $swaps threshold swaps"
  return $swaps
}

# ---- reports ----------------------------------------------------------------

# Cell count, areas, utilization, setup slack at the slow corner, hold slack
# at the fast one, and the stage's own figures as name and value pairs.
proc flow_report {stage {figures {}}} {
  global flow_build flow_level
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set taps 0
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [flow_um2 [expr {[$master getWidth] * [$master getHeight]}]]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr fillers
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [flow_um2 [expr {[$core dx] * [$core dy]}]]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set hold_tns [total_negative_slack -min]

  set report [open $flow_build/${stage}_report.txt w]
  puts $report "level         $flow_level"
  puts $report "stage         $stage"
  puts $report [format "core_um       %.2f x %.2f" [flow_um [$core dx]] [flow_um [$core dy]]]
  puts $report "cells         $cells"
  puts $report "taps          $taps"
  puts $report "fillers       $fillers"
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "macro_um2     %.1f" $macro_area]
  puts $report [format "core_um2      %.1f" $core_area]
  puts $report [format "utilization   %.1f%%" $utilization]
  puts $report [format "worst_ps      %.1f" $wns]
  puts $report [format "wns_ps        %.1f" [expr {min(0.0, $wns)}]]
  puts $report [format "tns_ps        %.1f" $tns]
  puts $report [format "hold_worst_ps %.1f" $hold]
  puts $report [format "hold_tns_ps   %.1f" $hold_tns]
  foreach {name value} $figures {
    puts $report [format "%-13s %s" $name $value]
  }
  close $report

  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $flow_build/${stage}_paths.txt
}
