# ----------------------------------------------------------------------------
# ports.sdc
# Port drivers and loads for both levels
# ----------------------------------------------------------------------------

# Every level and mode uses the same mid-size buffer and pin load at its ports.

set port_driver     BUFx2_ASAP7_75t_R
set port_driver_pin Y
set port_load       2.0

# A timing model of the engine is written without drivers, which it would
# otherwise count into every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell $port_driver -pin $port_driver_pin [all_inputs]
}
set_load $port_load [all_outputs]
