# ----------------------------------------------------------------------------
# pdn.tcl
# Top power grid, supply pins on M9
# ----------------------------------------------------------------------------

# ---- supplies ---------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- core grid --------------------------------------------------------------

# Rails on M1 and M2, M5 and M6 straps for the top's own cells, M7 straps
# up, and a dense M8 and M9 mesh to the supply pins on M9, which carries no
# signal. The M9 offset puts a ground and a power strap 1.35 um either side
# of the west engines' centre line.
define_pdn_grid -name core -voltage_domains CORE -pins [flow_setting supply_layer]

lassign [fp_core] core_x core_y
lassign [fp_box [lindex [fp_macros bpr_engine *] 0]] engine_x0 - engine_x1 -
set upper_offset [expr {fmod(($engine_x0 + $engine_x1) / 2 - 1.350 - $core_x, 5.400)}]

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160  -offset 1.080
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320  -offset 2.160
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.320 -pitch 10.800 -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.400  -offset 2.700
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.400  -offset [format %.3f $upper_offset]

# Via arrays between M6 and M7, and between M8 and M9, keep the kit's cut
# spacing only at these pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- engines ----------------------------------------------------------------

# Each engine gets M7 straps of its own, placed from its own outline, which
# land on its M6 supply pins. Every engine is thus fed at the same points,
# which its own drop analysis takes as its sources.
define_pdn_grid -name engine -macro -cells {bpr_engine} -voltage_domains CORE
add_pdn_stripe -grid engine -layer $setting(engine_straps.layer) \
  -width $setting(engine_straps.width) -spacing $setting(engine_straps.spacing) \
  -pitch $setting(engine_straps.pitch) -offset $setting(engine_straps.offset) -starts_with GROUND
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}

# ---- macros -----------------------------------------------------------------

define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x128} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ---- feed points ------------------------------------------------------------

# The chip's bumps land on the M9 straps of their own rail. The drop analysis
# is fed at every V8 array under a pad, where a same-rail M8 strap crosses
# such a strap, and takes the points from the table written here.
set block  [ord::get_db_block]
set pitch  [flow_setting bump_pitch]
set half   [expr {[flow_setting bump_size] / 2}]
set offset [flow_setting bump_offset]
set die_x  [flow_um [[$block getDieArea] xMax]]
set die_y  [flow_um [[$block getDieArea] yMax]]

set table [open $flow_build/power_sources.toml w]
puts $table "\[power\]"
foreach net {VDD VSS} parity {0 1} {
  set columns {}
  set rows {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        continue
      }
      lassign [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] { flow_um $value }] x0 y0 x1 y1
      switch [[$shape getTechLayer] getName] {
        M9 { lappend columns [list [expr {($x0 + $x1) / 2}] $y0 $y1] }
        M8 { lappend rows [list [expr {($y0 + $y1) / 2}] $x0 $x1] }
      }
    }
  }

  set points {}
  for {set i 0} {$offset + $i * $pitch + $half <= $die_x} {incr i} {
    for {set j 0} {$offset + $j * $pitch + $half <= $die_y} {incr j} {
      if {($i + $j) % 2 != $parity} {
        continue
      }
      set bump_x [expr {$offset + $i * $pitch}]
      set bump_y [expr {$offset + $j * $pitch}]
      foreach column $columns {
        lassign $column x column_y0 column_y1
        if {abs($x - $bump_x) > $half} {
          continue
        }
        foreach row $rows {
          lassign $row y row_x0 row_x1
          if {abs($y - $bump_y) <= $half && $y >= $column_y0 && $y <= $column_y1 && $x >= $row_x0 && $x <= $row_x1} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  set points [lsort -unique $points]
  if {![llength $points]} {
    error "pdn: no bump of $net lands on its M9 straps"
  }
  puts $table "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $table
