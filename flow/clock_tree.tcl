# ----------------------------------------------------------------------------
# clock_tree.tcl
# Clock arrivals and sink checks after the tree
# ----------------------------------------------------------------------------

# ---- arrivals ---------------------------------------------------------------

# Midway between the early and late rising arrival of the clock at a pin, at
# one corner.
proc ct_arrival {clock pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock tree: $clock has no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Arrivals at the clock pins of the rising-edge registers, macros and clock
# gates left out.
proc ct_register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [ct_arrival $clock $pin $corner]
  }
  if {![dict size $arrivals]} {
    error "clock tree: $clock reaches no register"
  }
  return $arrivals
}

proc ct_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ---- hardened blocks --------------------------------------------------------

# Value of a one-dimensional table at x, held to the ends of its index.
proc ct_table {index values x} {
  if {[llength $index] == 1 || $x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set at 1} {$at < [llength $index]} {incr at} {
    set x1 [lindex $index $at]
    if {$x <= $x1} {
      set x0 [lindex $index $at-1]
      set y0 [lindex $values $at-1]
      set y1 [lindex $values $at]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  lindex $values end
}

# The mean of the least and greatest rising clock tree delay that a block's
# timing view gives for one clock pin, at the given slew there.
proc ct_block_insertion {liberty pin slew} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock tree: $liberty has no pin $pin"
  }
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "clock tree: $liberty gives no $kind for $pin"
    }
    set index 0
    set pattern [string map [list @ $template] {lu_table_template\(@\) \{[^\}]*index_1\("([^"]+)"\)}]
    if {$template ne "scalar" && ![regexp $pattern $text -> index]} {
      error "clock tree: $liberty has no index for $template"
    }
    lappend delays [ct_table [split $index ,] [split $values ,] $slew]
  }
  ct_mean $delays
}

# ---- macro sinks ------------------------------------------------------------

# Offset of each clock pin of the SRAMs and hardened blocks from the
# registers' mean arrival at the slow corner, as a dict by pin. views maps a
# block's master to its slow timing view, whose clock tree delay counts with
# the pin.
proc ct_macro_offsets {clock {views {}}} {
  set mean [ct_mean [dict values [ct_register_arrivals $clock ss]]]
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      set inside 0.0
      if {[dict exists $views $master]} {
        set port [get_property [get_property $pin liberty_port] name]
        set inside [ct_block_insertion [dict get $views $master] $port [get_property $pin slew_max_rise]]
      }
      set offset [expr {[ct_arrival $clock $pin ss] + $inside - $mean}]
      puts [format "clock tree: %-40s %7.1f ps inside, %7.1f ps from the registers' mean" \
        [get_full_name $pin] $inside $offset]
      dict set offsets [get_full_name $pin] $offset
    }
  }
  return $offsets
}

# Fails where a macro clock pin lies further than the window from the
# registers' mean. Returns the largest offset.
proc ct_check_macro_sinks {clock window {views {}}} {
  set worst 0.0
  set failed {}
  dict for {pin offset} [ct_macro_offsets $clock $views] {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > $window} {
      lappend failed $pin
    }
  }
  if {[llength $failed]} {
    error "clock tree: [llength $failed] macro clock pins lie over $window ps from the registers' mean: [lrange $failed 0 9]"
  }
  return $worst
}

# ---- block sinks ------------------------------------------------------------

# The first output or input pin of an instance or net.
proc ct_iterm {object output} {
  foreach iterm [$object getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock tree: [$object getName] has no [expr {$output ? "output" : "input"}]"
}

# Moves a hardened block's clock pin one level up the tree, onto the input net
# of its leaf buffer, which goes if nothing else hangs on it.
proc ct_hoist_sink {instance pin} {
  set block    [ord::get_db_block]
  set sink     [[$block findInst $instance] findITerm $pin]
  set leaf_net [$sink getNet]
  set leaf     [[ct_iterm $leaf_net 1] getInst]
  set parent   [[ct_iterm $leaf 0] getNet]
  $sink disconnect
  $sink connect $parent
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  puts "clock tree: $instance/$pin now hangs on [$parent getName]"
}

# ---- trunks -----------------------------------------------------------------

# Nets of the clock's tree whose loads are all buffers or inverters, that is
# every net of the tree but those at register, gate and macro clock pins.
proc ct_trunk_nets {clock} {
  set trunks {}
  set nets [get_nets -of_objects [get_property [get_clocks $clock] sources]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set repeaters {}
      foreach cell [get_cells -of_objects $loads] {
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          lappend repeaters $cell
        }
      }
      if {[llength $repeaters] && [llength $repeaters] == [llength $loads]} {
        lappend trunks $net
      }
      foreach cell $repeaters {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
  if {![llength $trunks]} {
    error "clock tree: $clock has no net between buffers of its tree"
  }
  return $trunks
}

# ---- figures ----------------------------------------------------------------

# Mean latency and the spread of the registers at both corners, for the
# stage report.
proc ct_figures {clock} {
  set figures {}
  foreach corner {ss ff} {
    set values [dict values [ct_register_arrivals $clock $corner]]
    lappend figures ${clock}_latency_$corner [format %.1f [ct_mean $values]]
    lappend figures ${clock}_spread_$corner [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  return $figures
}
