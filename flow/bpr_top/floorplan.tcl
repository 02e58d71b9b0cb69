# ----------------------------------------------------------------------------
# floorplan.tcl
# Top outline, engines, macros, pins, taps, grid and scan flops
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source flow/floorplan_util.tcl

# ---- design -----------------------------------------------------------------

# The top is placed with ideal clocks, so it reads the engine's views
# written with the engine's own tree ideal as well.
set flow_engine_clock ideal
flow_read_netlist $flow_build/synth.v
flow_constraints
flow_dont_use

# ---- outline ----------------------------------------------------------------

# The core was sized to hold the cells, counted as their scan twins, the
# eight macros and the four engines at 62% utilization, 1.5 times as tall as
# it is wide.
set utilization [flow_setting utilization]
set aspect      [flow_setting aspect]
set margin      [flow_setting margin]

set cell_area  [fp_cell_area_with_scan]
set macro_area [fp_macro_area]
lassign [fp_core_size [expr {($cell_area + $macro_area) / $utilization}] $aspect] sized_width sized_height
puts [format "floorplan: cells %.0f um2, macros and engines %.0f um2, sized core %.2f x %.2f um" $cell_area $macro_area \
  $sized_width $sized_height]

# The outline stays the frozen one. It must still hold the cells within a
# point of the planned utilization.
lassign [fp_site] site_width row_height
lassign [flow_setting core_sites] core_sites core_rows
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set frozen_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: frozen core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * $frozen_utilization}]]
if {$frozen_utilization > $utilization + 0.01} {
  error "floorplan: the frozen core holds the cells at [format %.1f [expr {100.0 * $frozen_utilization}]]%,\
    over a point above the planned [format %.0f [expr {100.0 * $utilization}]]%"
}

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# ---- scan flops -------------------------------------------------------------

scan_swap

# ---- engines ----------------------------------------------------------------

# The engines stand in a 2x2 array in the south-east corner, above a 40 um
# band for APB, configuration and the crossings, with plain channels of
# 12 um between them.
set engines    [fp_macros bpr_engine *]
set south_band [flow_setting south_band]
set channel    [flow_setting channel]
fp_expect $engines 4 "engines"

# Both columns stand on the engine's pin grid, so the column step is a whole
# number of its steps.
lassign [fp_size [lindex $engines 0]] engine_width engine_height
lassign [fp_core] core_x core_y core_right core_top
lassign [fp_grid [lindex $engines 0]] step_x step_y
set column_step [expr {floor(($engine_width + $channel) / $step_x + 1e-6) * $step_x}]
set row_step    [expr {floor(($engine_height + $channel) / $step_y + 1e-6) * $step_y}]
set array_x     [expr {floor(($core_right - $column_step - $engine_width) / $step_x + 1e-6) * $step_x}]
set array_y     [expr {$core_y + [fp_rows_up $south_band]}]
set west_column [expr {$array_x - $core_x}]
puts [format "floorplan: engine channels %.2f um across, %.2f um up; west column %.2f um" \
  [expr {$column_step - $engine_width}] [expr {$row_step - $engine_height}] $west_column]

# All of the engine's pins lie on its north edge. The upper engines are
# mirrored (MX), so that every engine's pins face the channel between the
# rows: the upper engines' outputs reach the collector there without crossing
# their own engine, and one repeater in that channel feeds a fill pin of both
# engines of a column. With all four in R0, the seventh top layout left ten
# pins over the slew limit, each the load of a two-pin net of about 200 um of
# M7 across an engine, where no repeater can stand.
foreach inst $engines position {0 1 2 3} {
  set x [expr {$array_x + ($position % 2) * $column_step}]
  set y [expr {$array_y + ($position / 2) * $row_step}]
  fp_place $inst $x $y [expr {$position < 2 ? "R0" : "MX"}]
}
set array_top [lindex [fp_box [lindex $engines 3]] 3]

# The channel between the engine columns carries wires only. Cells placed
# there drew the wires to the engines into it, and global routing overflowed
# where it meets the channel between the rows.
lassign [fp_box [lindex $engines 0]] west_x0 south_y0 west_x1 south_y1
lassign [fp_box [lindex $engines 3]] east_x0 north_y0 east_x1 north_y1
fp_cut_rows $west_x1 $south_y0 $east_x0 $north_y1

# ---- macros -----------------------------------------------------------------

# The eight macros stand in a row along the north edge, east of the west
# column, next to the fill pins. Each pair of even and odd words faces each
# other (the west one turned MY, the east one R0), so that both share one
# channel of read, write and alignment logic.
set windows [fp_macros fakeram7_256x256 *]
set regions [fp_macros fakeram_256x128 *]
fp_expect $windows 4 "window macros"
fp_expect $regions 4 "source region macros"

set pair_channel 12.0
set macros [concat $windows $regions]
set row_width 0.0
foreach inst $macros {
  set row_width [expr {$row_width + [lindex [fp_size $inst] 0]}]
}
set row_width [expr {$row_width + 4 * $pair_channel}]
set pair_gap  [expr {($core_right - $array_x - $row_width) / 4}]
if {$pair_gap < 0} {
  error "floorplan: the macro row needs [format %.1f $row_width] um east of the west column"
}

set x [expr {$array_x + $pair_gap / 2}]
foreach {west east} $macros {
  lassign [fp_size $west] width height
  fp_place $west $x [expr {$core_top - $height}] MY
  set x [expr {$x + $width + $pair_channel}]
  lassign [fp_size $east] width height
  fp_place $east $x [expr {$core_top - $height}] R0
  set x [expr {$x + $width + $pair_gap}]
}
set macro_bottom [tcl::mathfunc::min {*}[lmap inst $macros { lindex [fp_box $inst] 1 }]]
if {$macro_bottom - $array_top < 20.0} {
  error "floorplan: only [format %.1f [expr {$macro_bottom - $array_top}]] um between the engines and the macro row"
}
puts [format "floorplan: fill band %.2f um between the engines and the macro row" [expr {$macro_bottom - $array_top}]]

# Rows stop 2 um short of every macro and engine, and the 6 um in front of
# each macro's pin edge are held at half density for the SRAM hold buffers.
set keepout     [flow_setting keepout]
set pin_strip   6.0
set pin_density 50
foreach inst $macros {
  fp_pin_side_density $inst $keepout $pin_strip $pin_density
}

# The fill band holds the fill registers, their buffers and the repeaters of
# the fill nets. With a port gate pair per output, detailed routing left
# 3,138 markers there, over the channel between the columns, where global
# routing stood at capacity and the band's cells sat at the placement's
# density. The band is held to a lower density (settings).
fp_density_box $core_x [expr {$array_top + $keepout}] $core_right [expr {$macro_bottom - $keepout}] \
  [flow_setting fill_band_density]

# ---- taps -------------------------------------------------------------------

tapcell -distance 24 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keepout -halo_width_y $keepout

# ---- power grid -------------------------------------------------------------

source flow/bpr_top/pdn.tcl

# ---- pins -------------------------------------------------------------------

# Candidates, results, clk and rst_n on the west edge (M4), reference fill
# over the window macros and source fill over the region macros on the north
# edge (M5), and APB, pclk and presetn on the south edge (M5). The scan ports
# are on the west edge beside the lower engines, up to the channel between
# the rows, where the engines' scan pins lie: from the south edge the wire to
# an engine's scan pin crossed a lower engine unbuffered.
set windows_x     [lindex [fp_box [lindex $windows 0]] 0]
set windows_right [lindex [fp_box [lindex $windows end]] 2]
set regions_x     [lindex [fp_box [lindex $regions 0]] 0]
set regions_right [lindex [fp_box [lindex $regions end]] 2]

set channel_y [lindex [fp_box [lindex $engines 0]] 3]
set scan_y    [expr {$channel_y - [flow_setting scan_pin_span]}]
set die_top   [flow_um [[[ord::get_db_block] getDieArea] yMax]]
set_io_pin_constraint -pin_names [get_ports {cand_* res_* clk rst_n}] -region left:$channel_y-$die_top
set_io_pin_constraint -pin_names [get_ports scan_*]                   -region left:$scan_y-$channel_y
set_io_pin_constraint -pin_names [get_ports ref_*]                    -region top:$windows_x-$windows_right
set_io_pin_constraint -pin_names [get_ports src_*]                    -region top:$regions_x-$regions_right
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn}]     -region bottom:*
place_pins -ver_layers M5 -hor_layers M4 -corner_avoidance 4

# ---- save -------------------------------------------------------------------

flow_save floorplan
flow_report floorplan
