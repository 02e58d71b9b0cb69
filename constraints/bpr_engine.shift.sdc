# ----------------------------------------------------------------------------
# bpr_engine.shift.sdc
# Engine partition, scan shift mode
# ----------------------------------------------------------------------------

# ---- shift clock ------------------------------------------------------------

set shift_period 10000.0

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0   [get_clocks clk]

# ---- mode -------------------------------------------------------------------

# scan_en is left free, so that its tree is timed at the boundary budget below
# for setup and hold, together with the chains and the functional paths.

# ---- drivers and loads ------------------------------------------------------

source [file join [file dirname [info script]] ports.sdc]

# ---- variation --------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The window, source and cost macros have a typical view only, so they get
# twice the derate of the cells.
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ---- engine boundary --------------------------------------------------------

source /opt/signoff/sdc.tcl

set boundary_share 0.50
set inputs         [delete_from_list [all_inputs] [get_ports clk]]
set outside        [at_mean_arrival clk]

set_input_delay  {*}$outside -max [expr {$boundary_share * $shift_period}] $inputs
set_input_delay  {*}$outside -min 0.0                                      $inputs
set_output_delay {*}$outside -max [expr {$boundary_share * $shift_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0                                      [all_outputs]
