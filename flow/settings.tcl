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
# They feed the engine where they cross its M6 supply pins.
set setting(engine_straps.layer)          M7
set setting(engine_straps.width)          0.544
set setting(engine_straps.spacing)        0.320
set setting(engine_straps.pitch)          10.800
set setting(engine_straps.offset)         5.400

# ---- top --------------------------------------------------------------------

set setting(bpr_top.utilization)          0.62
set setting(bpr_top.aspect)               1.5
set setting(bpr_top.margin)               2.16
set setting(bpr_top.keepout)              2.0
set setting(bpr_top.channel)              12.0
set setting(bpr_top.south_band)           40.0
set setting(bpr_top.signal_layers)        {M2 M7}
set setting(bpr_top.clock_layers)         {M6 M7}
set setting(bpr_top.supply_layer)         M9
set setting(bpr_top.engine_net_layers)    {M4 M7}
set setting(bpr_top.signal_wire_layers)   {M4 M5}

# Clock trees and repair, in ps.
set setting(bpr_top.clock_skew)           20.0
set setting(bpr_top.macro_sink_window)    30.0
set setting(bpr_top.hold_margin)          5.0
