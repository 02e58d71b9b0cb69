# ----------------------------------------------------------------------------
# audit_hooks.tcl
# laypnr messages that the route audit counts
# ----------------------------------------------------------------------------

# ---- message tables ---------------------------------------------------------

# Object queries that matched nothing: instance, clock, library cell, library
# pin, library, net, pin and port, a plain name that names nothing, a -clock
# that names no clock, and a -filter that keeps nothing.
set audit_unmatched_ids {
  STA-0349 STA-0351 STA-0354 STA-0355 STA-0359 STA-0361 STA-0363 STA-0366
  STA-0101 STA-0138 STA-3486
}

# Constraints dropped because one of their lists came out empty.
set audit_empty_ids {STA-0471 STA-0472 STA-0473 STA-9730}

# A warning of another ID that reads like either kind means that the tables
# above have fallen behind the tool, so it stops the audit.
set audit_unknown_miss {not found|nothing is named|(keeps|names|does) nothing|there is no clock}

# ---- capture ----------------------------------------------------------------

# Runs a command with its report captured, copies the report to the log and
# returns the command's result and the report.
proc audit_capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    return -options $options $result
  }
  list $result $text
}

# ---- constraints ------------------------------------------------------------

# Reads an SDC file and returns the number of object queries that matched
# nothing and of constraints that were dropped as empty.
proc hook_audit_read_sdc {file} {
  global audit_unmatched_ids audit_empty_ids audit_unknown_miss
  lassign [audit_capture [list read_sdc $file]] result text
  set unmatched 0
  set empty 0
  foreach line [split $text \n] {
    if {![regexp {^\[WARNING (STA-\d+)\] (.*)$} $line -> id message]} {
      continue
    }
    if {$id in $audit_unmatched_ids} {
      incr unmatched
    } elseif {$id in $audit_empty_ids} {
      incr empty
    } elseif {[regexp -nocase $audit_unknown_miss $message]} {
      error "audit: $id is in neither message table: $line"
    }
  }
  list $unmatched $empty
}

# ---- endpoints --------------------------------------------------------------

# Names of the timing endpoints that no constraint reaches. The check prints a
# count line and the names below it only when there are some, and returns 1
# when it found nothing.
proc hook_audit_unconstrained_endpoints {} {
  lassign [audit_capture {check_setup -verbose -unconstrained_endpoints}] clean text
  set count ""
  set endpoints {}
  foreach line [split $text \n] {
    if {$count eq "" && [regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> found]} {
      set count $found
    } elseif {$count ne "" && [regexp {^  (\S+)$} $line -> name]} {
      lappend endpoints $name
    } elseif {[string trim $line] ne ""} {
      error "audit: unexpected line from check_setup: $line"
    }
  }
  if {$count eq ""} {
    if {$clean ne "1"} {
      error "audit: check_setup returned $clean but gave no count"
    }
    set count 0
  } elseif {$clean ne "0" || $count == 0} {
    error "audit: check_setup returned $clean with a count of $count"
  }
  set distinct [llength [lsort -unique $endpoints]]
  if {[llength $endpoints] != $count || $distinct != $count} {
    error "audit: check_setup counted $count endpoints and listed [llength $endpoints], $distinct of them distinct"
  }
  return $endpoints
}

# ---- wiring -----------------------------------------------------------------

# Names of the nets whose wires leave a pin or a piece unconnected, by metal
# alone. Every fault line is read, and their number must be the one that the
# check returns and prints.
proc hook_audit_open_nets {} {
  lassign [audit_capture {check_wiring -verbose}] total text
  set faults 0
  set summary ""
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\w+) (\S+) \S+ \([-0-9.]+, [-0-9.]+\)$} $line -> kind net]} {
      incr faults
      if {$kind eq "Open"} {
        dict set nets $net 1
      }
    } elseif {[regexp {^\[INFO DRT-9905\] check_wiring: (\d+) faults?\.$} $line -> found]} {
      set summary $found
    } elseif {![regexp {^\[INFO LPN-0001\] check_wiring: |^\s*$} $line]} {
      error "audit: unexpected line from check_wiring: $line"
    }
  }
  if {$summary eq ""} {
    error "audit: check_wiring printed no count"
  }
  if {$summary != $total || $faults != $total} {
    error "audit: check_wiring returned $total, printed $summary and listed $faults faults"
  }
  dict keys $nets
}

# ---- router rules -----------------------------------------------------------

# Writes the router's rule check to a file and returns the number of markers
# that the check printed, for the audit to hold against the file.
proc hook_audit_check_drc {file} {
  lassign [audit_capture [list drt::check_drc -output_file $file]] result text
  if {![regexp -line {^\[INFO DRT-9903\] check_drc: (\d+) violations?\.$} $text -> count]} {
    error "audit: check_drc printed no count"
  }
  return $count
}
