# ----------------------------------------------------------------------------
# route_audit.tcl
# Structural and timing faults of a routed level
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/floorplan_util.tcl

set audit_mode      $::env(AUDIT_MODE)
set audit_db        $::env(AUDIT_DB)
set audit_sdc       $::env(AUDIT_SDC)
set audit_spef      [expr {[info exists ::env(AUDIT_SPEF)] ? $::env(AUDIT_SPEF) : ""}]
set audit_structure $::env(AUDIT_STRUCTURE)
set audit_out       $::env(AUDIT_OUT)

# ---- hooks ------------------------------------------------------------------

source $::env(AUDIT_HOOKS)
set audit_hooks {hook_audit_read_sdc hook_audit_unconstrained_endpoints hook_audit_open_nets hook_audit_check_drc}
foreach hook $audit_hooks {
  if {[info procs $hook] eq ""} {
    error "audit: $::env(AUDIT_HOOKS) has no $hook"
  }
}

# ---- figures ----------------------------------------------------------------

set figures {}

proc figure {name value} {
  global figures
  if {![string is double -strict $value]} {
    error "audit: $name came out as '$value'"
  }
  dict set figures $name $value
  puts [format "audit: %-30s %s" $name $value]
}

proc audit_list {kind faults} {
  foreach fault [lrange $faults 0 19] {
    puts "audit: $kind: $fault"
  }
  if {[llength $faults] > 20} {
    puts "audit: $kind: [expr {[llength $faults] - 20}] more"
  }
}

# ---- design -----------------------------------------------------------------

# Every stage from the clock tree on is timed with propagated clocks.
set ::clock_tree_built 1

flow_read_liberty
if {[file extension $audit_db] eq ".def"} {
  flow_read_lef
  read_def $audit_db
} else {
  read_db $audit_db
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
puts "audit: $flow_level from $audit_db, $audit_mode mode from $audit_sdc"

# ---- macros -----------------------------------------------------------------

# Turns by 90 degrees would lay the macros' pins across their layers, so only
# the four upright orientations count, each where the master's SYMMETRY
# allows it.
proc audit_orient_allowed {master orient} {
  set x [$master getSymmetryX]
  set y [$master getSymmetryY]
  switch -- $orient {
    R0      { return 1 }
    MX      { return $x }
    MY      { return $y }
    R180    { return [expr {$x && $y}] }
    default { return 0 }
  }
}

proc audit_overlap {a0 a1 a2 a3 b0 b1 b2 b3} {
  expr {$a0 < $b2 && $b0 < $a2 && $a1 < $b3 && $b1 < $a3}
}

proc audit_box {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A macro must be placed or fixed, lie within the core, stand on the
# manufacturing grid and on the pin grid that the floorplan placed it on,
# and overlap no other macro or its halo.
proc audit_macros {} {
  global block tech
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set dbu  [$tech getDbUnitsPerMicron]
  lassign [audit_box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  set placed {}
  foreach inst $macros {
    set name   [$inst getName]
    set master [$inst getMaster]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM LOCKED}} {
      dict lappend faults $name "is $status"
      continue
    }
    lappend placed $inst
    lassign [audit_box [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      dict lappend faults $name "lies outside the core"
    }
    if {![audit_orient_allowed $master [$inst getOrient]]} {
      dict lappend faults $name "is turned [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      dict lappend faults $name "is off the manufacturing grid at $x $y"
    }
    lassign [fp_grid $inst] step_x step_y
    set step_x [expr {round($step_x * $dbu)}]
    set step_y [expr {round($step_y * $dbu)}]
    if {$x % $step_x || $y % $step_y} {
      dict lappend faults $name "is off its pin grid of $step_x by $step_y at $x $y"
    }
  }

  foreach inst $placed {
    lassign [audit_box [$inst getBBox]] x0 y0 x1 y1
    foreach other $placed {
      if {$other eq $inst} {
        continue
      }
      lassign [audit_box [$other getBBox]] ox0 oy0 ox1 oy1
      set halo [$other getHalo]
      if {$halo ne "NULL"} {
        set ox0 [expr {$ox0 - [$halo xMin]}]
        set oy0 [expr {$oy0 - [$halo yMin]}]
        set ox1 [expr {$ox1 + [$halo xMax]}]
        set oy1 [expr {$oy1 + [$halo yMax]}]
      }
      if {[audit_overlap $x0 $y0 $x1 $y1 $ox0 $oy0 $ox1 $oy1]} {
        dict lappend faults [$inst getName] "overlaps [$other getName] or its halo"
      }
    }
  }

  puts "audit: [llength $macros] macros, [llength $placed] placed or fixed"
  audit_list "illegal macro" [lmap {name reasons} $faults { string cat $name " " [join $reasons ", "] }]
  dict size $faults
}

# ---- supplies ---------------------------------------------------------------

# Every supply pin of every cell, tap, filler and macro must sit on a special
# net of its own kind, and each instance needs at least one of each.
proc audit_supplies {} {
  global block
  set faults {}
  set pins   0
  foreach inst [$block getInsts] {
    set power  0
    set ground 0
    set loose  {}
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
        lappend loose [[$iterm getMTerm] getName]
      } elseif {$kind eq "POWER"} {
        incr power
      } else {
        incr ground
      }
      incr pins
    }
    if {[llength $loose] || !$power || !$ground} {
      lappend faults "[$inst getName] ($power power, $ground ground, loose: [join $loose])"
    }
  }
  puts "audit: $pins supply pins on [llength [$block getInsts]] instances"
  audit_list "supply" $faults
  llength $faults
}

# ---- signal wires -----------------------------------------------------------

# A signal net with two or more pins is unrouted where it has no wire, or
# where its wire leaves a pin or a piece unconnected.
proc audit_unrouted {} {
  global block
  set faults {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      dict set faults [$net getName] "has no wire"
    }
  }
  foreach name [hook_audit_open_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "audit: the wiring check named a net $name that the design lacks"
    }
    if {[$net getSigType] in {POWER GROUND} || [dict exists $faults $name]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      dict set faults $name "is open"
    }
  }
  audit_list "unrouted" [lmap {name reason} $faults { string cat $name " " $reason }]
  dict size $faults
}

# ---- router rules -----------------------------------------------------------

# The markers go to a file of the audit's own, so that the route stage's
# report stays as the stage left it.
proc audit_router_drc {} {
  global flow_build
  set file $flow_build/audit_drc.rpt
  file delete $file
  set printed [hook_audit_check_drc $file]
  set listing [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $listing]]
  close $listing
  if {$count != $printed} {
    error "audit: the rule check printed $printed markers and listed $count in $file"
  }
  return $count
}

if {$audit_structure} {
  figure illegal_macros     [audit_macros]
  figure unconnected_supply [audit_supplies]
  figure unrouted_nets      [audit_unrouted]
  figure router_drc         [audit_router_drc]
}

# ---- constraints ------------------------------------------------------------

lassign [hook_audit_read_sdc $audit_sdc] unmatched empty
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
flow_wire_estimates

figure unmatched_queries_$audit_mode [expr {$unmatched}]
figure empty_constraints_$audit_mode [expr {$empty}]
figure unconstrained_endpoints_$audit_mode [hook_audit_unconstrained_endpoints]

# ---- timing -----------------------------------------------------------------

# Parasitics come from the SPEF that AUDIT_SPEF names or that lies beside the
# database. A layout without one is timed on estimates from the placement.
if {$audit_spef eq "" && [file exists [file rootname $audit_db].spef]} {
  set audit_spef [file rootname $audit_db].spef
}
if {$audit_spef ne ""} {
  read_spef $audit_spef
  puts "audit: parasitics from $audit_spef"
} else {
  estimate_parasitics -placement
  puts "audit: parasitics estimated from the placement"
}

proc audit_slack {side corner} {
  set slack [worst_slack -$side -scene $corner]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    error "audit: no $side slack at $corner, only '$slack'"
  }
  puts [format "audit: worst %s slack at %s %.1f ps" $side $corner $slack]
  format %.3f [expr {min(0.0, $slack)}]
}

figure setup_wns_ps_$audit_mode [audit_slack max ss]
figure hold_wns_ps_$audit_mode  [audit_slack min ff]

# ---- results ----------------------------------------------------------------

set listing [open $audit_out.part w]
dict for {name value} $figures {
  puts $listing [format "%-30s %s" $name $value]
}
close $listing
file rename -force $audit_out.part $audit_out
