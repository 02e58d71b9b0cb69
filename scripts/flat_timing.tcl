# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its engines
# ----------------------------------------------------------------------------

# Inputs come from the environment: FLAT_TOP_NETLIST, FLAT_ENGINE_NETLIST,
# FLAT_TOP_SPEF, FLAT_ENGINE_SPEF, FLAT_HANDOFF_SDC, FLAT_HANDOFF_SHIFT_SDC,
# FLAT_PENDING, FLAT_RESULT and FLAT_REPORT_DIR.

source flow/kit.tcl

set flat_start [clock milliseconds]

# ---- settings ---------------------------------------------------------------

set flat_top     bpr_top
set flat_engine  bpr_engine
set flat_engines {u_engine0 u_engine1 u_engine2 u_engine3}
set flat_modes   {func constraints/bpr_top.sdc shift constraints/bpr_top.shift.sdc}
set flat_handoff {func FLAT_HANDOFF_SDC shift FLAT_HANDOFF_SHIFT_SDC}
set flat_corners {ss SS ff FF}
set flat_paths   5
set flat_clock   clk
set flat_plan_ps 30.0

# Cells without a timing view that the netlists carry for the layout alone.
set flat_physical {FILLER* TAPCELL*}

# The top's constraints derate only its own macros. The engine's SRAM and
# register file have a typical view only too, so they get the same doubled
# derate as in the engine's constraints.
set flat_macro_early 0.90
set flat_macro_late  1.10

# ---- helpers ----------------------------------------------------------------

proc flat_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc flat_seconds {} {
  expr {([clock milliseconds] - $::flat_start) / 1000.0}
}

proc flat_ps {value} {
  format %.1f $value
}

# The design that a SPEF file describes, from its header.
proc flat_spef_design {file} {
  set channel [open $file]
  set design ""
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} {
      break
    }
  }
  close $channel
  return $design
}

# Rows of the project's own, keyed without a colon, that name a flat item.
proc flat_pending_rows {file} {
  set rows {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set key [lindex [split $line] 0]
    if {[string first : $key] < 0 && [string match flat_timing/* $key]} {
      lappend rows $key [string trim [string range $line [string length $key] end]]
    }
  }
  close $channel
  return $rows
}

# Paths of a report_checks summary: slack, startpoint and endpoint.
proc flat_summary {args} {
  with_output_to_variable text {
    report_checks {*}$args -format summary -sort_by_slack -no_line_splits -digits 1
  }
  set paths {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+(\S+)\s+\(\S+\)\s+(-?[0-9.]+)$} $line -> from to slack]} {
      lappend paths [list $slack $from $to]
    } elseif {[string trim $line] ne "" && ![regexp {^(Startpoint\s|-+$|No paths)} $line]} {
      error "unread line of a path summary: $line"
    }
  }
  return [lsort -real -index 0 $paths]
}

proc flat_worst {paths} {
  if {![llength $paths]} {
    return "-"
  }
  flat_ps [lindex $paths 0 0]
}

# ---- inputs -----------------------------------------------------------------

proc flat_inputs {} {
  global flat_top flat_engine flat_handoff
  set inputs [dict create]
  foreach {name key} {FLAT_TOP_NETLIST top_netlist FLAT_ENGINE_NETLIST engine_netlist FLAT_TOP_SPEF top_spef
                      FLAT_ENGINE_SPEF engine_spef FLAT_PENDING pending} {
    set file [flat_env $name]
    if {![file isfile $file]} {
      error "$name names $file, which is missing"
    }
    dict set inputs $key $file
  }
  foreach {key design} [list top_spef $flat_top engine_spef $flat_engine] {
    set found [flat_spef_design [dict get $inputs $key]]
    if {$found ne $design} {
      error "[dict get $inputs $key] describes '$found', not $design"
    }
  }
  foreach {mode name} $flat_handoff {
    set file [flat_env $name]
    if {![file isfile $file]} {
      error "$name names $file, which is missing"
    }
    if {![llength [flat_reference_pins $file]]} {
      error "$file gives no port delay a reference pin, so it is not resolved after the clock tree"
    }
    dict set inputs handoff_$mode $file
  }
  return $inputs
}

# Register pins that the port delays of a resolved constraint file count from.
proc flat_reference_pins {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {match braced bare} [regexp -all -inline {\-reference_pin\s+\[get_pins\s+(?:\{([^\}]*)\}|([^\s\]]+))\]} $text] {
    lappend pins [expr {$braced ne "" ? $braced : $bare}]
  }
  lsort -unique $pins
}

# ---- design -----------------------------------------------------------------

proc flat_read_views {inputs} {
  global flat_corners flat_top flat_engine
  define_corners {*}[dict keys $flat_corners]
  foreach {corner kit_corner} $flat_corners {
    foreach file [concat [kit_liberty $kit_corner {L R SL}] [kit_macro_liberty $flat_engine] [kit_macro_liberty $flat_top]] {
      read_liberty -corner $corner $file
    }
  }
  read_verilog [dict get $inputs engine_netlist]
  read_verilog [dict get $inputs top_netlist]
}

# Links the top with every engine as its own netlist. Anything else without
# a timing view fails the run.
proc flat_link {} {
  global flat_top flat_engine flat_engines flat_physical
  if {![link_design -hier $flat_top]} {
    error "$flat_top could not be linked"
  }

  foreach engine $flat_engines {
    set cell [get_cells -quiet $engine]
    if {$cell eq ""} {
      error "the top netlist has no $engine"
    }
    if {[get_property $cell ref_name] ne $flat_engine || ![get_property $cell is_hierarchical]} {
      error "$engine is not linked to a netlist of $flat_engine"
    }
  }

  set references [dict create]
  set leaves 0
  foreach cell [get_cells -hierarchical *] {
    set reference [get_property $cell ref_name]
    if {![dict exists $references $reference]} {
      dict set references $reference [expr {[get_property $cell is_hierarchical] ? "module" : "leaf"}]
    }
    if {[dict get $references $reference] eq "module"} {
      if {[get_full_name $cell] ni $flat_engines} {
        error "[get_full_name $cell] ($reference) is a module where none is expected"
      }
      continue
    }
    set physical 0
    foreach pattern $flat_physical {
      if {[string match $pattern $reference]} {
        set physical 1
      }
    }
    if {$physical} {
      continue
    }
    if {[get_lib_cells -quiet */$reference] eq ""} {
      error "[get_full_name $cell] ($reference) has neither a netlist nor a timing view"
    }
    incr leaves
  }
  return $leaves
}

proc flat_read_parasitics {inputs} {
  global flat_engines
  read_spef [dict get $inputs top_spef]
  foreach engine $flat_engines {
    read_spef -path $engine [dict get $inputs engine_spef]
  }
}

# Drivers with a load but without parasitics, and those only partly
# annotated. Drivers of nets with no load have nothing to annotate.
proc flat_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no count of partly annotated drivers in:\n$text"
  }
  set unannotated {}
  set unloaded 0
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "unannotated driver $name is in neither the pins nor the ports"
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_full_name $pin] ne $name} {
          incr loads
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] ne "input"} {
          incr loads
        }
      }
    }
    if {$loads} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  }
  list [llength $unannotated] $partial $unloaded [lrange $unannotated 0 9]
}

proc flat_constraints {sdc} {
  global flat_engine flat_macro_early flat_macro_late
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  group_path -name input_ports -from [all_inputs -no_clocks]
  group_path -name output_ports -to [all_outputs]
  foreach macro [kit_macro_liberty $flat_engine] {
    set cells [get_lib_cells */[file rootname [file tail $macro]]]
    set_timing_derate -early $flat_macro_early -cell_delay $cells
    set_timing_derate -late  $flat_macro_late  -cell_delay $cells
  }
}

# Links, annotates and constrains the design afresh for one mode and one set
# of constraints. The constraints choose their register reference on the
# wires read before them.
proc flat_prepare {inputs mode reference sdc} {
  global flat_facts flat_failures
  dict set flat_facts leaves [flat_link]
  flat_read_parasitics $inputs
  flat_constraints $sdc

  lassign [flat_annotation] unannotated partial unloaded examples
  dict set flat_facts parasitics "$unannotated loaded drivers unannotated, $partial partly annotated,\
    $unloaded drivers without load left out"
  if {$unannotated || $partial} {
    lappend flat_failures "$mode, $reference constraints: $unannotated loaded drivers without parasitics and\
      $partial only partly annotated ([join $examples {, }])"
  }
  puts "flat_timing: $mode linked, annotated and constrained by $sdc at [flat_seconds] s"
}

# ---- figures ----------------------------------------------------------------

# The data pins of the engines' boundary. Clock pins carry no data path.
proc flat_boundary_pins {} {
  global flat_engines
  set pins {}
  foreach engine $flat_engines {
    foreach pin [get_pins $engine/*] {
      if {![llength [get_property $pin clocks]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc flat_engine_registers {} {
  global flat_engines
  set registers {}
  foreach cell [all_registers -cells] {
    foreach engine $flat_engines {
      if {[string match $engine/* [get_full_name $cell]]} {
        lappend registers $cell
        break
      }
    }
  }
  return $registers
}

# Clock arrival at each edge-triggered register, midway between early and
# late, grouped by level and engine. SRAM clock pins are left out, as they
# hang on the register tree without being balanced to it.
proc flat_clock_arrivals {} {
  global flat_clock flat_corners flat_engines
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -rise_clock $flat_clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set group top
    foreach engine $flat_engines {
      if {[string match $engine/* [get_full_name $pin]]} {
        set group $engine
        break
      }
    }
    foreach corner [dict keys $flat_corners] {
      with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
      if {![regexp "\\($flat_clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $flat_clock at [get_full_name $pin] in:\n$text"
      }
      dict lappend arrivals $corner,$group [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

# ---- run --------------------------------------------------------------------

set flat_rows       {}
set flat_port_rows  {}
set flat_crossing   {}
set flat_port_paths {}
set flat_failures   {}
set flat_pending    {}
set flat_covered    [dict create]
set flat_facts      [dict create]

# The path groups of register paths, judged, and of port paths. The timer
# makes a group for each clock and for asynchronous checks as it searches.
proc flat_groups {side corner} {
  worst_slack -$side -scene $corner
  set judged {}
  set ports {}
  foreach group [sta::path_group_names] {
    if {$group in {input_ports output_ports}} {
      lappend ports $group
    } else {
      lappend judged $group
    }
  }
  if {[llength $ports] != 2 || ![llength $judged]} {
    error "unexpected path groups: [sta::path_group_names]"
  }
  list $judged $ports
}

# A negative worst slack fails its item unless a pending row covers it.
proc flat_judge {item worst} {
  global flat_pending flat_covered flat_failures
  if {$worst >= 0.0} {
    return PASS
  }
  set result FAIL
  foreach {key reason} $flat_pending {
    if {[string match $key $item]} {
      set result "pending ($key)"
      dict set flat_covered $key 1
    }
  }
  if {$result eq "FAIL"} {
    lappend flat_failures "$item: worst slack [flat_ps $worst] ps"
  }
  return $result
}

# Port paths of the given checks and directions, judged against the
# reference of the constraints read. Items are named
# flat_timing/DIRECTION_CHECK/MODE/CORNER/REFERENCE.
proc flat_port_checks {mode reference checks} {
  global flat_corners flat_paths flat_port_rows flat_port_paths
  foreach {check ports} $checks {
    set side  [dict get {setup max hold min} $check]
    set group [dict get {inputs input_ports outputs output_ports} $ports]
    foreach corner [dict keys $flat_corners] {
      # groups formed and checked
      flat_groups $side $corner
      set paths [flat_summary -path_group $group -path_delay $side -scenes $corner -group_path_count $flat_paths]
      if {![llength $paths]} {
        error "$mode $corner $check: no path of the $ports with the $reference constraints"
      }
      set failing [flat_summary -path_group $group -path_delay $side -scenes $corner -slack_max 0.0 \
                     -group_path_count 1000000 -endpoint_path_count 1]
      set worst [lindex $paths 0 0]
      set item flat_timing/[string trimright $ports s]_$check/$mode/$corner/$reference
      lappend flat_port_rows [list $mode $corner $check $ports $reference [flat_ps $worst] [llength $failing] \
                                [flat_judge $item $worst]]
      foreach path $paths {
        lappend flat_port_paths [concat [list $mode $corner $check $ports $reference] $path]
      }
    }
  }
}

proc flat_port_report {file checks} {
  global flat_corners flat_paths
  set channel [open $file w]
  close $channel
  foreach {check ports} $checks {
    set side  [dict get {setup max hold min} $check]
    set group [dict get {inputs input_ports outputs output_ports} $ports]
    foreach corner [dict keys $flat_corners] {
      report_checks -path_group $group -path_delay $side -scenes $corner -group_path_count $flat_paths \
        -fields {slew cap fanout} -digits 1 >> $file
    }
  }
}

# Clock arrival at each reference pin, midway between early and late.
proc flat_reference_arrivals {pins} {
  global flat_corners
  set arrivals {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "reference pin $name of the hand-off constraints is not in the flat design"
    }
    set times {}
    foreach corner [dict keys $flat_corners] {
      with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
      if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at $name in:\n$text"
      }
      lappend times [expr {($early + $late) / 2.0}]
    }
    lappend arrivals [concat [list $clock $name] $times]
  }
  return $arrivals
}

proc flat_run {} {
  global flat_modes flat_corners flat_paths flat_rows flat_crossing flat_facts flat_pending flat_covered flat_failures

  set inputs [flat_inputs]
  dict set flat_facts inputs $inputs
  set flat_pending [flat_pending_rows [dict get $inputs pending]]
  flat_read_views $inputs

  foreach {mode sdc} $flat_modes {
    set report_dir [flat_env FLAT_REPORT_DIR]

    # register paths, input hold and output setup, as read flat
    flat_prepare $inputs $mode flat $sdc
    set boundary [flat_boundary_pins]
    set registers [flat_engine_registers]
    foreach {check side} {setup max hold min} {
      foreach corner [dict keys $flat_corners] {
        set judged [lindex [flat_groups $side $corner] 0]
        set failing [flat_summary -path_group $judged -path_delay $side -scenes $corner -slack_max 0.0 \
                       -group_path_count 1000000 -endpoint_path_count 1]
        set tns 0.0
        foreach path $failing {
          set tns [expr {$tns + [lindex $path 0]}]
        }
        set worst [lindex [flat_summary -path_group $judged -path_delay $side -scenes $corner -group_path_count 1] 0 0]
        if {$worst eq ""} {
          error "$mode $corner $check: no register path found"
        }
        set crossing [flat_summary -through $boundary -path_delay $side -scenes $corner -group_path_count $flat_paths]
        set inside [flat_summary -from $registers -to $registers -path_delay $side -scenes $corner -group_path_count 1]
        set result [flat_judge flat_timing/$check/$mode/$corner $worst]
        lappend flat_rows [list $mode $corner $check [flat_ps [expr {min(0.0, $worst)}]] [flat_ps $tns] [flat_ps $worst] \
                             [flat_worst $crossing] [flat_worst $inside] $result]
        foreach path [lrange $crossing 0 [expr {$flat_paths - 1}]] {
          lappend flat_crossing [concat [list $mode $corner $check] $path]
        }
      }
    }
    flat_port_checks $mode flat {hold inputs setup outputs}

    set paths_file [file join $report_dir paths_$mode.txt]
    report_checks -through $boundary -path_delay max -scenes ss -group_path_count $flat_paths -fields {slew cap fanout} \
      -digits 1 > $paths_file
    report_checks -through $boundary -path_delay min -scenes ff -group_path_count $flat_paths -fields {slew cap fanout} \
      -digits 1 >> $paths_file
    set register_groups [lindex [flat_groups max ss] 0]
    set register_file [file join $report_dir register_paths_$mode.txt]
    report_checks -path_group $register_groups -path_delay max -scenes ss -group_path_count $flat_paths -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $register_file
    report_checks -path_group [lindex [flat_groups min ff] 0] -path_delay min -scenes ff -group_path_count $flat_paths -sort_by_slack \
      -fields {slew cap fanout} -digits 1 >> $register_file
    flat_port_report [file join $report_dir port_paths_${mode}_flat.txt] {hold inputs setup outputs}

    # The tree is the same in both modes, so its arrivals are taken once.
    if {$mode eq "func"} {
      dict set flat_facts arrivals [flat_clock_arrivals]
    }
    puts "flat_timing: $mode timed as read flat at [flat_seconds] s"

    # every port path against the hand-off reference
    set handoff [dict get $inputs handoff_$mode]
    flat_prepare $inputs $mode handoff $handoff
    dict set flat_facts references $mode [flat_reference_arrivals [flat_reference_pins $handoff]]
    set checks {setup inputs hold inputs setup outputs hold outputs}
    flat_port_checks $mode handoff $checks
    flat_port_report [file join $report_dir port_paths_${mode}_handoff.txt] $checks
    puts "flat_timing: $mode timed against the hand-off reference at [flat_seconds] s"
  }

  foreach {key reason} $flat_pending {
    if {![dict exists $flat_covered $key]} {
      lappend flat_failures "pending row $key covers no failing item, so it must be removed"
    }
  }
}

# ---- result -----------------------------------------------------------------

proc flat_write {message} {
  global flat_rows flat_port_rows flat_crossing flat_port_paths flat_failures flat_facts flat_engines flat_corners flat_clock \
    flat_plan_ps flat_top flat_paths

  set result [open [flat_env FLAT_RESULT] w]
  puts $result "design       $flat_top with [llength $flat_engines] engines as netlists ([join $flat_engines {, }])"
  if {[dict exists $flat_facts inputs]} {
    set inputs [dict get $flat_facts inputs]
    puts $result "top          [dict get $inputs top_netlist], [dict get $inputs top_spef]"
    puts $result "engine       [dict get $inputs engine_netlist], [dict get $inputs engine_spef]"
    foreach mode {func shift} {
      if {[dict exists $inputs handoff_$mode]} {
        puts $result [format "%-12s %s" "hand-off" "$mode mode: [dict get $inputs handoff_$mode]"]
      }
    }
  }
  if {[dict exists $flat_facts leaves]} {
    puts $result "cells        [dict get $flat_facts leaves] with a timing view"
  }
  if {[dict exists $flat_facts parasitics]} {
    puts $result "parasitics   [dict get $flat_facts parasitics]"
  }
  puts $result [format "run time     %.0f s" [flat_seconds]]

  if {[llength $flat_rows]} {
    puts $result ""
    puts $result "Slack is in ps. Worst, WNS and TNS are those of the register paths, which are judged with the constraints"
    puts $result "as read flat. Crossing paths pass an engine's boundary, and inside paths run between registers of one"
    puts $result "engine. Both are shown as read flat and judged among the register or port paths."
    puts $result ""
    puts $result [format "%-6s %-6s %-5s %8s %10s %8s %9s %7s  %s" mode corner check wns tns worst crossing inside result]
    foreach row $flat_rows {
      puts $result [format "%-6s %-6s %-5s %8s %10s %8s %9s %7s  %s" {*}$row]
    }
  }

  if {[llength $flat_port_rows]} {
    puts $result ""
    puts $result "Port paths start or end at a port, and every one is judged. Against the hand-off reference, the register"
    puts $result "pin that the top's resolved constraints of the mode name, all four checks are judged. Input hold and"
    puts $result "output setup are also judged with the constraints as read flat, whose reference lies near the mean"
    puts $result "arrival of both levels' registers. Failing counts endpoints with negative slack."
    puts $result ""
    puts $result [format "%-6s %-6s %-5s %-7s %-9s %8s %8s  %s" mode corner check ports reference worst failing result]
    foreach row $flat_port_rows {
      puts $result [format "%-6s %-6s %-5s %-7s %-9s %8s %8s  %s" {*}$row]
    }
  }

  if {[dict exists $flat_facts references]} {
    puts $result ""
    puts $result "Reference pins of the hand-off constraints, with their clock arrival here in ps, midway between early"
    puts $result "and late:"
    puts $result ""
    puts $result [format "%-6s %-6s %8s %8s  %s" mode clock {*}[dict keys $flat_corners] pin]
    dict for {mode pins} [dict get $flat_facts references] {
      foreach pin $pins {
        lassign $pin clock name
        puts $result [format "%-6s %-6s %8.1f %8.1f  %s" $mode $clock {*}[lrange $pin 2 end] $name]
      }
    }
  }

  if {[llength $flat_crossing]} {
    puts $result ""
    puts $result "Worst paths across the engine boundary, $flat_paths for each mode, corner and check:"
    puts $result ""
    puts $result [format "%-6s %-6s %-5s %8s  %-48s %s" mode corner check slack startpoint endpoint]
    foreach path $flat_crossing {
      lassign $path mode corner check slack from to
      puts $result [format "%-6s %-6s %-5s %8s  %-48s %s" $mode $corner $check [flat_ps $slack] $from $to]
    }
  }

  if {[llength $flat_port_paths]} {
    puts $result ""
    puts $result "Worst port paths, $flat_paths for each row of the port table:"
    puts $result ""
    puts $result [format "%-6s %-6s %-5s %-7s %-9s %8s  %-48s %s" mode corner check ports reference slack startpoint endpoint]
    foreach path $flat_port_paths {
      lassign $path mode corner check ports reference slack from to
      puts $result [format "%-6s %-6s %-5s %-7s %-9s %8s  %-48s %s" $mode $corner $check $ports $reference [flat_ps $slack] \
                      $from $to]
    }
  }

  if {[dict exists $flat_facts arrivals]} {
    set arrivals [dict get $flat_facts arrivals]
    puts $result ""
    puts $result "Arrival of $flat_clock at the registers in ps, midway between early and late. The gap is a group's mean less"
    puts $result "the top's. The constraints as read flat count the port budgets from near the mean of both levels, and"
    puts $result "the hand-off constraints from near the top's own."
    puts $result ""
    puts $result [format "%-6s %-10s %9s %8s %8s %8s %8s %8s" corner group registers mean min max spread gap]
    foreach corner [dict keys $flat_corners] {
      set all {}
      set top_times [dict get $arrivals $corner,top]
      set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
      foreach group [concat top $flat_engines] {
        set times [dict get $arrivals $corner,$group]
        set all [concat $all $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set gap [expr {$mean - $top_mean}]
        puts $result [format "%-6s %-10s %9d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $times] $mean $low $high \
                        [expr {$high - $low}] $gap]
      }
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      puts $result [format "%-6s %-10s %9d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner both [llength $all] $mean $low $high \
                      [expr {$high - $low}] [expr {$mean - $top_mean}]]
    }
    puts $result ""
    puts $result "The plan keeps the engines' registers within about [flat_ps $flat_plan_ps] ps of the top's."
    puts $result "This is reported, not judged."
  }

  puts $result ""
  if {$message ne ""} {
    puts $result "error        $message"
  }
  foreach failure $flat_failures {
    puts $result "failure      $failure"
  }
  puts $result "result       [expr {$message eq "" && ![llength $flat_failures] ? "PASS" : "FAIL"}]"
  close $result
}

if {[catch {flat_run} outcome]} {
  puts $::errorInfo
  flat_write $outcome
  error "flat_timing: $outcome"
}
flat_write ""
if {[llength $flat_failures]} {
  error "flat_timing: [llength $flat_failures] failures, see [flat_env FLAT_RESULT]"
}
puts "flat_timing: PASS in [format %.0f [flat_seconds]] s, see [flat_env FLAT_RESULT]"
