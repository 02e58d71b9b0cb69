# ----------------------------------------------------------------------------
# floorplan_util.tcl
# Sizing, macro and density helpers for the floorplans
# ----------------------------------------------------------------------------

# ---- sizes ------------------------------------------------------------------

proc fp_site {} {
  global kit_site
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} {
      return [list [flow_um [$site getWidth]] [flow_um [$site getHeight]]]
    }
  }
  error "floorplan: no library has the site $kit_site"
}

# Standard cell area, each flop counted as the scan twin that replaces it.
proc fp_cell_area_with_scan {} {
  set db [ord::get_db]
  set area 0
  foreach inst [flow_std_cells] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  flow_um2 $area
}

proc fp_macro_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  flow_um2 $area
}

# Width and height of a core of this area and height-over-width ratio, in
# whole sites and rows.
proc fp_core_size {area aspect} {
  lassign [fp_site] site_width row_height
  set width  [expr {ceil(sqrt($area / $aspect) / $site_width) * $site_width}]
  set height [expr {ceil($area / $width / $row_height) * $row_height}]
  list $width $height
}

# A length rounded up to whole rows.
proc fp_rows_up {length} {
  set row_height [lindex [fp_site] 1]
  expr {ceil($length / $row_height - 1e-6) * $row_height}
}

proc fp_core {} {
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { flow_um $value }
}

# ---- macros -----------------------------------------------------------------

# Instances of a master whose names match the pattern, by name.
proc fp_macros {master pattern {except {}}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name] && $inst ni $except} {
      dict set found $name $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

proc fp_expect {insts count what} {
  if {[llength $insts] != $count} {
    error "floorplan: found [llength $insts] $what, expected $count"
  }
}

proc fp_size {inst} {
  set master [$inst getMaster]
  list [flow_um [$master getWidth]] [flow_um [$master getHeight]]
}

proc fp_gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Steps in x and y, in microns from the die's origin, on which a macro's
# signal pins meet the tracks of their layers. The router finds no way into a
# pin that lies between tracks. Without such pins a step is the site's width
# or the row's height.
proc fp_grid {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [fp_site] site_width row_height
  set step_x [expr {round($site_width * $dbu)}]
  set step_y 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set pitch [$layer getPitchY]
          set step_y [expr {$step_y ? $step_y * $pitch / [fp_gcd $step_y $pitch] : $pitch}]
        } else {
          set pitch [$layer getPitchX]
          set step_x [expr {$step_x * $pitch / [fp_gcd $step_x $pitch]}]
        }
      }
    }
  }
  if {!$step_y} {
    set step_y [expr {round($row_height * $dbu)}]
  }
  list [expr {double($step_x) / $dbu}] [expr {double($step_y) / $dbu}]
}

# Places a macro with its lower left corner at or below and left of x y, on
# its pin grid, and fixes it.
proc fp_place {inst x y orient} {
  lassign [fp_grid $inst] step_x step_y
  set x [expr {floor($x / $step_x + 1e-6) * $step_x}]
  set y [expr {floor($y / $step_y + 1e-6) * $step_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Stacks macros downwards from the top of the core, flush with one side, with
# a gap between them.
proc fp_stack_down {insts side orient gap} {
  lassign [fp_core] core_x core_y core_right core_top
  set top $core_top
  foreach inst $insts {
    lassign [fp_size $inst] width height
    set x [expr {$side eq "west" ? $core_x : $core_right - $width}]
    fp_place $inst $x [expr {$top - $height}] $orient
    set top [expr {[flow_um [[$inst getBBox] yMin]] - $gap}]
  }
}

proc fp_place_corner {inst vertical side orient} {
  lassign [fp_core] core_x core_y core_right core_top
  lassign [fp_size $inst] width height
  set x [expr {$side eq "west" ? $core_x : $core_right - $width}]
  set y [expr {$vertical eq "south" ? $core_y : $core_top - $height}]
  fp_place $inst $x $y $orient
}

proc fp_box {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { flow_um $value }
}

# fakeram and fakeregfile pins all lie on the macro's left edge, which MY
# turns to the right.
proc fp_pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
  }
  error "floorplan: [$inst getName] is turned [$inst getOrient], whose pin edge is not west or east"
}

# ---- rows -------------------------------------------------------------------

# Removes the parts of the rows that lie in a box, so that no cell, tap or end
# cap can stand there.
proc fp_cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site   [$row getSite]
    set step   [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set count  [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    set west [expr {max(0, ($left - $origin_x) / $step)}]
    set east [expr {min($count, ($right - $origin_x + $step - 1) / $step)}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west $step
    }
    if {$east < $count} {
      odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $east * $step}] $origin_y $orient HORIZONTAL \
        [expr {$count - $east}] $step
    }
  }
}

# ---- density ----------------------------------------------------------------

proc fp_density_box {x0 y0 x1 y1 density} {
  lassign [fp_core] core_x core_y core_right core_top
  set x0 [expr {max($x0, $core_x)}]
  set x1 [expr {min($x1, $core_right)}]
  set y0 [expr {max($y0, $core_y)}]
  set y1 [expr {min($y1, $core_top)}]
  if {$x1 > $x0 && $y1 > $y0} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
  }
}

proc fp_drop_density_limits {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# A strip at the given density beyond the keep-out on the macro's pin edge.
proc fp_pin_side_density {inst keepout strip density} {
  lassign [fp_box $inst] x0 y0 x1 y1
  if {[fp_pin_side $inst] eq "east"} {
    fp_density_box [expr {$x1 + $keepout}] $y0 [expr {$x1 + $keepout + $strip}] $y1 $density
  } else {
    fp_density_box [expr {$x0 - $keepout - $strip}] $y0 [expr {$x0 - $keepout}] $y1 $density
  }
}

# The full-height column between the east edge of the west macros and the
# west edge of the east macros, each less the gap.
proc fp_column_density {west east gap density} {
  lassign [fp_core] core_x core_y core_right core_top
  set x0 [tcl::mathfunc::max {*}[lmap inst $west { lindex [fp_box $inst] 2 }]]
  set x1 [tcl::mathfunc::min {*}[lmap inst $east { lindex [fp_box $inst] 0 }]]
  fp_density_box [expr {$x0 + $gap}] $core_y [expr {$x1 - $gap}] $core_top $density
}

# ---- pins -------------------------------------------------------------------

proc fp_other_ports {except} {
  set names [lmap port $except { get_full_name $port }]
  set others {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $names} {
      lappend others $port
    }
  }
  return $others
}
