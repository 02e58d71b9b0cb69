# ----------------------------------------------------------------------------
# cell_breakdown.tcl
# Routed cell count and area by kind
# ----------------------------------------------------------------------------

# Instances are sorted by the names the flow gives them and by master. The
# order of the rules matters: the first match wins.

set db_file  $::env(BREAKDOWN_DB)
set out_file $::env(BREAKDOWN_OUT)

read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set kinds {
  physical  {master {^(TAPCELL|FILLER|FILLERxp|DECAP)}}
  macro     {block  {}}
  clock     {name   {^(clkbuf|clkload|cts|ct_|clk_)|/(clkbuf|clkload)}}
  gate      {master {^ICG}}
  hold      {name   {(^|/)hold[0-9]}}
  repeater  {name   {(^|/)fill_(repeater|upper|lower|trunk)}}
  port      {name   {(^|/)(input|output)[0-9]+$}}
  repair    {name   {(^|/)(rebuffer|load_slew|split|wire|max_cap|max_length|gain)[0-9]}}
  tie       {master {^TIE}}
  register  {master {^(DFF|SDF|DHL|DLL|ASYNC)}}
  logic     {any    {}}
}

proc kind_of {inst} {
  global kinds
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {kind rule} $kinds {
    lassign $rule field pattern
    switch $field {
      master { if {[regexp $pattern $master]} { return $kind } }
      name   { if {[regexp $pattern $name]} { return $kind } }
      block  { if {[[$inst getMaster] isBlock]} { return $kind } }
      any    { return $kind }
    }
  }
}

foreach {kind rule} $kinds {
  set count($kind) 0
  set area($kind)  0.0
}

foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  set master [$inst getMaster]
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ---- report -----------------------------------------------------------------

set placed 0
foreach {kind rule} $kinds {
  if {$kind ni {physical macro}} { incr placed $count($kind) }
}

set report [open $out_file w]
puts $report [format "%-10s %8s %7s %12s" kind cells share area_um2]
foreach {kind rule} $kinds {
  if {$kind in {physical macro}} {
    set share -
  } else {
    set share [format "%.1f%%" [expr {100.0 * $count($kind) / max($placed, 1)}]]
  }
  puts $report [format "%-10s %8d %7s %12.1f" $kind $count($kind) $share $area($kind)]
}
puts $report [format "%-10s %8d" standard $placed]
close $report

if {$placed == 0} {
  error "cell_breakdown: no standard cell in $db_file"
}
