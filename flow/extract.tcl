# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed DEF from the kit's extraction rules
# ----------------------------------------------------------------------------

# Runs in OpenROAD on the DEF that the layout stage wrote. The layout tool's
# own extraction reduces each net's wires into a finer network than this one
# does, and on the top's 200 um fill trunks it gave 66 ps and 203 ps of slew
# where this one gives 111 ps and 340 ps for the same wires (same total R
# and C). Slew and setup repair after routing therefore work on this one.

source flow/kit.tcl

set level $::env(LEVEL)
set def   $::env(EXTRACT_DEF)
set spef  $::env(EXTRACT_SPEF)

read_lef -tech [kit_tech_lef]
foreach file [concat [kit_cell_lef {L R SL}] [kit_macro_lef $level]] {
  read_lef -library $file
}
if {$level eq "bpr_top"} {
  read_lef -library $::env(ENGINE_BUILD_DIR)/bpr_engine.lef
}
read_def $def

# ---- via resistance ---------------------------------------------------------

# The technology LEF gives the cut layers no resistance. Each takes the
# kit's per-cut figure from its RC settings (kohm there, ohm here); a cut
# layer that they leave out takes the one below it.
set figures {}
set file [open $kit_dir/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    dict set figures $cut [expr {$kohm * 1000.0}]
  }
}
close $file
if {![dict size $figures]} {
  error "extract: the kit's RC settings give no via resistance"
}
set last ""
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set name [$layer getName]
  if {[dict exists $figures $name]} {
    set last [dict get $figures $name]
  }
  if {$last ne ""} {
    $layer setResistance $last
  }
}

# ---- extraction -------------------------------------------------------------

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef.tmp

# The header's date is left out, so that the same wires give the same file.
set in  [open $spef.tmp]
set out [open $spef w]
while {[gets $in line] >= 0} {
  if {[string match {\*DATE *} $line]} {
    puts $out {*DATE ""}
    break
  }
  puts $out $line
}
fcopy $in $out
close $in
close $out
file delete $spef.tmp
puts "extract: wrote $spef"
