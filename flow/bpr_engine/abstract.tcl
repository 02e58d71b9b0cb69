# ----------------------------------------------------------------------------
# abstract.tcl
# Engine abstract and timing view of one corner
# ----------------------------------------------------------------------------

source flow/common.tcl

# Each corner's view is written in a session of its own: with both loaded,
# the fast view would take the slow clock-to-output and hide hold misses at
# the top. The constraints leave out the port drivers, which the model would
# otherwise count into every arc. The routed engine's extracted wires go into
# every view, and its clock tree into all but those for the top's placement,
# which keep the clock ideal.
set corner $::env(VIEW_CORNER)
set clock  $::env(VIEW_CLOCK)
set port_drivers 0
if {$clock eq "propagated"} {
  set ::clock_tree_built 1
  set name bpr_engine_$corner
} else {
  set name bpr_engine_ideal_$corner
}

flow_read_stage final $corner
flow_constraints
read_spef $flow_build/final.spef

# ---- timing view ------------------------------------------------------------

write_timing_model -corner $corner -library_name $name $flow_build/$name.lib

# The abstract and the feed points come from the slow session alone.
if {$corner ne "ss" || $clock ne "propagated"} {
  exit
}

# ---- abstract ---------------------------------------------------------------

# The top places the upper engines mirrored (MX), which the abstract allows
# only with a symmetry statement. The engine's layout holds no pattern that
# a mirror breaks, and sign-off's DRC and LVS of the top judge the mirrored
# copies.
proc abstract_add_symmetry {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "abstract: no CLASS BLOCK line in $path"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

write_abstract_lef -bloat_occupied_layers $flow_build/bpr_engine.lef
abstract_add_symmetry $flow_build/bpr_engine.lef

# ---- feed points ------------------------------------------------------------

# The engine's own drop analysis is fed only where the top's M7 straps over
# it cross its M6 supply pins. The top places those straps from the engine's
# outline, ground first, so the points are the same for every engine. They
# are written as the [power] table that the engine's sign-off configuration
# includes.
set block [ord::get_db_block]
set width [flow_um [[$block getDieArea] dx]]
set pitch $setting(engine_straps.pitch)
set first(VSS) $setting(engine_straps.offset)
set first(VDD) [expr {$first(VSS) + $setting(engine_straps.width) + $setting(engine_straps.spacing)}]

set table [open $flow_build/power_sources.toml w]
puts $table "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach shape [$pin getBoxes] {
      set x0 [flow_um [$shape xMin]]
      set x1 [flow_um [$shape xMax]]
      set y [expr {([flow_um [$shape yMin]] + [flow_um [$shape yMax]]) / 2}]
      set layer [[$shape getTechLayer] getName]
      for {set x $first($net)} {$x < $width} {set x [expr {$x + $pitch}]} {
        if {$x >= $x0 && $x <= $x1} {
          lappend points [format {["%s", %.3f, %.3f]} $layer $x $y]
        }
      }
    }
  }
  puts $table "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $table
