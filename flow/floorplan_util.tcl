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

# Places a macro with its lower left corner at or below and left of x y, on
# the site and row grid, and fixes it.
proc fp_place {inst x y orient} {
  lassign [fp_site] site_width row_height
  lassign [fp_core] core_x core_y
  set x [expr {$core_x + floor(($x - $core_x) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y + floor(($y - $core_y) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Stacks macros downwards from the top of the core, flush with one side.
proc fp_stack_down {insts side orient} {
  lassign [fp_core] core_x core_y core_right core_top
  set top $core_top
  foreach inst $insts {
    lassign [fp_size $inst] width height
    set x [expr {$side eq "west" ? $core_x : $core_right - $width}]
    fp_place $inst $x [expr {$top - $height}] $orient
    set top [flow_um [[$inst getBBox] yMin]]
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
