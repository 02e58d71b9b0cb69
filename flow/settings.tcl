# ----------------------------------------------------------------------------
# settings.tcl
# Floorplan, routing and grid settings by level
# ----------------------------------------------------------------------------

# ---- engine -----------------------------------------------------------------

set setting(bpr_engine.utilization)       0.62
set setting(bpr_engine.aspect)            1.3
set setting(bpr_engine.margin)            2.16
set setting(bpr_engine.keepout)           2.0
set setting(bpr_engine.signal_layers)     {M2 M6}
set setting(bpr_engine.clock_layers)      {M5 M6}
set setting(bpr_engine.supply_layer)      M6

# Clock tree and repair, in ps.
set setting(bpr_engine.clock_skew)        40.0
set setting(bpr_engine.macro_sink_window) 30.0
set setting(bpr_engine.hold_margin)       5.0

# The top's M7 straps over each engine, placed from the engine's outline.
# They feed the engine where they cross its M6 supply pins. The offset puts
# a ground and a power strap 0.432 um either side of the engine's centre
# line (74.655 um in), where the top's drop analysis takes its current.
set setting(engine_straps.layer)          M7
set setting(engine_straps.width)          0.544
set setting(engine_straps.spacing)        0.320
set setting(engine_straps.pitch)          10.800
set setting(engine_straps.offset)         9.423

# ---- top --------------------------------------------------------------------

set setting(bpr_top.utilization)          0.62
set setting(bpr_top.aspect)               1.5
set setting(bpr_top.margin)               2.16

# The top's core as the 62% starting utilization sized it at the RTL
# freeze, in sites and rows (382.05 x 573.21 um, a die of 386.37 x
# 577.53 um). The outline is frozen, so later RTL changes keep it.
set setting(bpr_top.core_sites)           {7075 2123}
set setting(bpr_top.keepout)              2.0
set setting(bpr_top.channel)              12.0
set setting(bpr_top.south_band)           40.0
set setting(bpr_top.signal_layers)        {M2 M7}
set setting(bpr_top.clock_layers)         {M6 M7}
set setting(bpr_top.supply_layer)         M9
set setting(bpr_top.engine_net_layers)    {M4 M7}
set setting(bpr_top.signal_wire_layers)   {M4 M5}

# The chip's supply bumps over the top, VDD and VSS alternating in a
# checkerboard from a VDD bump at (offset, offset). In um.
set setting(bpr_top.bump_pitch)           43.200
set setting(bpr_top.bump_size)            20.000
set setting(bpr_top.bump_offset)          21.600

# Fill band: most placement density, in percent. Fill repeaters: widest
# spacing of the trunks over the upper engines and how far past the array's
# outer edge they may run, in um, and the layers of the nets from the
# repeaters to the engine pins.
set setting(bpr_top.fill_band_density)    50
set setting(bpr_top.fill_trunk_pitch)     0.240
set setting(bpr_top.fill_trunk_reach)     40.0
set setting(bpr_top.fill_stub_layers)     {M2 M6}

# Fill trunks whose slew at SS, in ps, lies over the first figure after
# routing are routed again ahead of the other nets, and those still over the
# second keep their M7 neighbours at the spacing, in um (the repeaters'
# limit is 320 ps). The extraction rules give 0.051 fF/um a side at 0.096 um
# against 0.12 to 0.14 at the least spacing.
set setting(bpr_top.fill_trunk_slew)      280.0
set setting(bpr_top.fill_trunk_spaced)    300.0
set setting(bpr_top.fill_trunk_spacing)   0.096

# Setup margin of the repair on the routed wires, in ps.
set setting(bpr_top.route_setup_margin)   3.0

# Clock trees and repair, in ps. Each ps of hold margin costs the candidate
# ports about 2 ps of setup at SS, so the margin is kept small. The repairs
# after the tree leave out the RVT buffers.
set setting(bpr_top.clock_skew)           20.0
set setting(bpr_top.macro_sink_window)    30.0
set setting(bpr_top.hold_margin)          2.0

# How far ahead of the registers' mean the candidate port registers are
# clocked at SS, in ps (clock tree stage, candidate port registers).
set setting(bpr_top.port_register_offset) 125.0

# How much later the engines' clock pins are reached at SS, in ps (clock
# tree stage, engines).
set setting(bpr_top.engine_clock_delay)   60.0

# Length of the west edge below the channel between the engine rows that
# holds the scan ports, in um.
set setting(bpr_top.scan_pin_span)        60.0
set setting(bpr_top.repair_barred_cells)  {BUF*_ASAP7_75t_R}
