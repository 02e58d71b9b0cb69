# ----------------------------------------------------------------------------
# pdn.tcl
# Engine power grid, supply pins on M6
# ----------------------------------------------------------------------------

# ---- supplies ---------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- core grid --------------------------------------------------------------

# Rails on M1 and M2 along the rows, M5 straps up and M6 straps across. The
# M6 straps are the partition's supply pins; the top's M7 straps land on
# them, and the engine is fed only where they cross.
define_pdn_grid -name core -voltage_domains CORE -pins [flow_setting supply_layer]

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 2.160

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---- macros -----------------------------------------------------------------

# The SRAM supply rails run across each macro on M4; the core's M5 straps
# cross them.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeregfile_128x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
