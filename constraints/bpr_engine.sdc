# ----------------------------------------------------------------------------
# bpr_engine.sdc
# Engine partition, functional mode
# ----------------------------------------------------------------------------

# ---- core clock -------------------------------------------------------------

if {![info exists clk_period]} {
  set clk_period 741.0
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22.3 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ---- mode -------------------------------------------------------------------

# scan_en is held low in functional mode, which deselects the scan input of
# every flop and clock gate. The flow may leave it free so that the shift
# paths also get hold repair.
if {![info exists flow_scan_en_free] || !$flow_scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Left free, scan_en would be held to the functional period across its
  # whole buffer tree. It changes only while the clocks stand, and shift mode
  # times it at 10 ns, so only its hold is kept here.
  set_false_path -setup -from [get_ports scan_en]
}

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

set_input_delay  {*}$outside -max [expr {$boundary_share * $clk_period}] $inputs
set_input_delay  {*}$outside -min 0.0                                    $inputs
set_output_delay {*}$outside -max [expr {$boundary_share * $clk_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0                                    [all_outputs]
