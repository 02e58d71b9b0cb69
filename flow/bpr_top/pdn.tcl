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
# up, and M8 and M9 straps to the supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins [flow_setting supply_layer]

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160  -offset 1.080
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320  -offset 2.160
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.320 -pitch 10.800 -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 43.200 -offset 10.800
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 43.200 -offset 10.800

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
