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
  read_lef -library [kit_cell_lef {SL}]
  read_def $audit_db
} else {
  read_db $audit_db
}
if {[flow_holds_slvt]} {
  flow_read_slvt
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
puts "audit: $flow_level from $audit_db, $audit_mode mode from $audit_sdc"

# Parasitics come from the SPEF that AUDIT_SPEF names or that lies beside the
# database. They are read before the constraints, which choose the register
# pin that the port budgets count from on the wires loaded then (read on no
# wires, that pin left the tenth top's candidate inputs 11.6 ps short here
# against a pass in the sign-off order), and again after them, since their
# port loads undo the annotation. A layout without one is timed on
# estimates from the placement.
if {$audit_spef eq "" && [file exists [file rootname $audit_db].spef]} {
  set audit_spef [file rootname $audit_db].spef
}
if {$audit_spef ne ""} {
  read_spef $audit_spef
}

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

# Only an exception that is given with -from alone covers every path from its
# ports, so only such exceptions are noted, by port and by kind (max_delay,
# setup, hold).
set port_exceptions {}

proc audit_note_exception {kind arguments} {
  global port_exceptions
  set from  {}
  set sides {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -from                                  { set from [lindex $arguments [incr i]] }
      -comment                               { incr i }
      -setup - -hold                         { lappend sides [string range $word 1 end] }
      -ignore_clock_latency - -reset_path    {}
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          return
        }
      }
    }
  }
  if {$kind eq "max_delay"} {
    set kinds max_delay
  } elseif {[llength $sides]} {
    set kinds $sides
  } else {
    set kinds {setup hold}
  }

  set ports {}
  foreach object $from {
    if {[sta::is_object $object]} {
      if {[sta::object_type $object] eq "Port"} {
        lappend ports [get_full_name $object]
      }
    } else {
      foreach port [get_ports -quiet $object] {
        lappend ports [get_full_name $port]
      }
    }
  }
  foreach port $ports {
    foreach each $kinds {
      dict set port_exceptions $port $each 1
    }
  }
}

proc audit_port_has {port args} {
  global port_exceptions
  foreach kind $args {
    if {![dict exists $port_exceptions $port $kind]} {
      return 0
    }
  }
  return 1
}

# The two commands are wrapped only while the constraints are read, so that
# the exceptions are taken as the constraints gave them, with their variables,
# loops and sourced files resolved.
foreach command {set_max_delay set_false_path} {
  rename $command audit_sdc_$command
  proc $command {args} [format {
    set result [uplevel 1 [list audit_sdc_%s {*}$args]]
    audit_note_exception %s $args
    return $result
  } $command [string range $command 4 end]]
}
set status [catch {hook_audit_read_sdc $audit_sdc} result options]
foreach command {set_max_delay set_false_path} {
  rename $command {}
  rename audit_sdc_$command $command
}
if {$status} {
  return -options $options $result
}
lassign $result unmatched empty

set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
flow_wire_estimates

figure unmatched_queries_$audit_mode [expr {$unmatched}]
figure empty_constraints_$audit_mode [expr {$empty}]

# ---- unconstrained endpoints ------------------------------------------------

set lib_cells {}

proc audit_lib_cell {master} {
  global lib_cells
  set name [$master getName]
  if {![dict exists $lib_cells $name]} {
    dict set lib_cells $name [lindex [get_lib_cells -quiet */$name] 0]
  }
  dict get $lib_cells $name
}

proc audit_signal_iterms {inst direction} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getIoType] ne $direction} {
      continue
    }
    set iterm
  }
}

# A buffer or an inverter with one signal input and one output, through which
# the fan-in and fan-out are traced.
proc audit_repeater {inst} {
  set cell [audit_lib_cell [$inst getMaster]]
  if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
    return 0
  }
  expr {[llength [audit_signal_iterms $inst INPUT]] == 1 && [llength [audit_signal_iterms $inst OUTPUT]] == 1}
}

# Names as the timer gives them, without the database's escapes.
proc audit_pin_name {iterm} {
  string map {\\ ""} [$iterm getName]
}

# Top ports and other drivers that reach an instance pin through repeaters.
proc audit_fanin {iterm} {
  set ports   {}
  set sources {}
  set nets    [list [$iterm getNet]]
  set seen    {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      lappend sources "an unconnected pin"
      continue
    }
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set drivers 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend ports [$bterm getName]
        incr drivers
      }
    }
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ni {OUTPUT INOUT}} {
        continue
      }
      incr drivers
      set inst [$driver getInst]
      if {[audit_repeater $inst]} {
        lappend nets [[audit_signal_iterms $inst INPUT] getNet]
      } else {
        lappend sources [audit_pin_name $driver]
      }
    }
    if {!$drivers} {
      lappend sources "undriven net [$net getName]"
    }
  }
  list [lsort -unique $ports] [lsort -unique $sources]
}

# Loads of a top port past its repeaters: instance pins and output ports.
proc audit_fanout {port} {
  global block
  set loads {}
  set nets  [list [[$block findBTerm $port] getNet]]
  set seen  {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        lappend loads $bterm
      }
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] ni {INPUT INOUT}} {
        continue
      }
      set inst [$load getInst]
      if {[audit_repeater $inst]} {
        lappend nets [[audit_signal_iterms $inst OUTPUT] getNet]
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}

# Asynchronous set and clear pins of flops, whose recovery and removal checks
# the same delay bound times
proc audit_async_pin {load} {
  if {[$load getTypeName] ne "dbITerm"} {
    return 0
  }
  set master [[$load getInst] getMaster]
  expr {[$master isSequential] && [[$load getMTerm] getName] in {RESETN SETN}}
}

# Three kinds of endpoint are accepted. An input port that drives nothing is
# unloaded. In functional mode, a pin fed only from scan_in ports that the
# constraints false-path is a scan chain head. A pin fed only from ports that
# the constraints bound in delay and free of hold is an asynchronous input. The
# repeater trees of those ports must feed untimed endpoints or asynchronous
# set and clear pins alone, because a logic gate on them would have its paths
# removed by the same exceptions.
proc audit_classify {object untimed} {
  global audit_mode
  if {[$object getTypeName] eq "dbBTerm"} {
    set bterm $object
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ([llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1))} {
      return [list "unloaded input" ""]
    }
    return [list "" "is an [string tolower [$bterm getIoType]] port"]
  }

  lassign [audit_fanin $object] ports sources
  if {[llength $sources]} {
    return [list "" "is driven by [join [lrange $sources 0 2] {, }]"]
  }
  if {![llength $ports]} {
    return [list "" "reaches no port"]
  }

  set scan 1
  set async 1
  foreach port $ports {
    if {$audit_mode ne "func" || ![string match {scan_in\[*\]} $port] || ![audit_port_has $port setup hold]} {
      set scan 0
    }
    if {![audit_port_has $port max_delay hold] || [audit_port_has $port setup]} {
      set async 0
    }
    foreach load [audit_fanout $port] {
      if {![dict exists $untimed $load] && ![audit_async_pin $load]} {
        if {[$load getTypeName] eq "dbBTerm"} {
          set load "port [$load getName]"
        } else {
          set load [audit_pin_name $load]
        }
        return [list "" "comes from $port, which also feeds $load"]
      }
    }
  }
  if {$scan} {
    return [list "scan chain head" [join $ports]]
  }
  if {$async} {
    return [list "asynchronous input" [join $ports]]
  }
  return [list "" "comes from [join $ports {, }]"]
}

# Endpoints are keyed by database object, so that the loads found by tracing
# match them whatever the escapes in their names.
set untimed {}
foreach endpoint [hook_audit_unconstrained_endpoints] {
  set object [$block findBTerm $endpoint]
  if {$object eq "NULL"} {
    set object [$block findITerm $endpoint]
  }
  if {$object eq "NULL"} {
    error "audit: the endpoint check named $endpoint, which the design lacks"
  }
  dict set untimed $object $endpoint
}
set accepted 0
set faults   {}
dict for {object endpoint} $untimed {
  lassign [audit_classify $object $untimed] class detail
  if {$class ne ""} {
    puts "audit: accepted endpoint: $class: $endpoint[expr {$detail ne "" ? " from $detail" : ""}]"
    incr accepted
  } else {
    lappend faults "$endpoint $detail"
  }
}
audit_list "unconstrained endpoint" $faults

figure unconstrained_endpoints_$audit_mode [llength $faults]
figure accepted_endpoints_$audit_mode      $accepted

# ---- timing -----------------------------------------------------------------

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
