# ----------------------------------------------------------------------------
# floorplan.tcl
# Engine outline, macros, pins, taps, grid and scan flops
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source flow/floorplan_util.tcl

# ---- design -----------------------------------------------------------------

flow_read_netlist $flow_build/synth.v
flow_constraints
flow_dont_use

# ---- outline ----------------------------------------------------------------

# The core holds the cells, counted as their scan twins, and the six macros
# at 62% utilization, 1.3 times as tall as it is wide. A 2.16 um margin
# (eight rows) holds the pins.
set utilization [flow_setting utilization]
set aspect      [flow_setting aspect]
set margin      [flow_setting margin]

set cell_area  [fp_cell_area_with_scan]
set macro_area [fp_macro_area]
lassign [fp_core_size [expr {($cell_area + $macro_area) / $utilization}] $aspect] core_width core_height
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# ---- scan flops -------------------------------------------------------------

scan_swap

# ---- macros -----------------------------------------------------------------

# The window macros stand in two stacks at the top of the west and east edges,
# next to their fill pins. All their pins are on one edge (M4), which faces
# the centre column of filters and blends: L0 is turned MY, L1 stays R0. The
# source tile sits below the L0 stack, turned likewise, and the cost buffer
# in the south-east corner, both flush with the south edge.
set window_l0 [fp_macros fakeram7_64x256 *u_win_l0_b*]
set window_l1 [fp_macros fakeram7_64x256 *u_win_l1_b*]
set source    [fp_macros fakeram7_64x256 * [concat $window_l0 $window_l1]]
set costs     [fp_macros fakeregfile_128x64 *]
fp_expect $window_l0 2 "L0 window macros"
fp_expect $window_l1 2 "L1 window macros"
fp_expect $source    1 "source tile"
fp_expect $costs     1 "cost buffer"

# Pins next to the lower corner of a macro find no way out where the next
# macro abuts it, so the stacks leave 1 um between them.
set stack_gap 1.0
fp_stack_down $window_l0 west MY $stack_gap
fp_stack_down $window_l1 east R0 $stack_gap
fp_place_corner [lindex $source 0] south west MY
fp_place_corner [lindex $costs 0]  south east R0

# Rows stop 2 um short of every macro. In front of the pin edge the next
# 6 um are held at half density, which leaves room for the hold buffers that
# the SRAM inputs need at the fast corner.
set keepout     [flow_setting keepout]
set pin_strip   6.0
set pin_density 50
foreach inst [concat $window_l0 $window_l1 $source $costs] {
  fp_pin_side_density $inst $keepout $pin_strip $pin_density
}

# The centre column between the window stacks carries the fan-out of every
# interpolated sample to five blends and five SATD trees, so it gets a lower
# density limit than the rest of the core.
set centre_density 55
fp_column_density $window_l0 $window_l1 [expr {$keepout + $pin_strip}] $centre_density

# ---- taps -------------------------------------------------------------------

tapcell -distance 24 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keepout -halo_width_y $keepout

# ---- power grid -------------------------------------------------------------

source flow/bpr_engine/pdn.tcl

# ---- pins -------------------------------------------------------------------

# Every signal pin is on the north edge on M5: L0 fill over the west stack,
# L1 fill over the east stack, and source fill, descriptor, costs, status,
# clock, reset and scan between them.
set die_width [flow_um [[[ord::get_db_block] getDieArea] dx]]
set l0_pins   [get_ports fill_l0_*]
set l1_pins   [get_ports fill_l1_*]
set mid_pins  [fp_other_ports [concat $l0_pins $l1_pins]]
set_io_pin_constraint -pin_names $l0_pins  -region top:2-46
set_io_pin_constraint -pin_names $mid_pins -region top:48-[expr {$die_width - 48}]
set_io_pin_constraint -pin_names $l1_pins  -region top:[expr {$die_width - 46}]-[expr {$die_width - 2}]
place_pins -ver_layers M5 -hor_layers M4 -corner_avoidance 2

# ---- save -------------------------------------------------------------------

flow_save floorplan
flow_report floorplan
