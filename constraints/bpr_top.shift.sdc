# ----------------------------------------------------------------------------
# bpr_top.shift.sdc
# Top level, scan shift mode
# ----------------------------------------------------------------------------

# ---- clocks -----------------------------------------------------------------

set shift_period 10000.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 300.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8.0   [get_clocks {clk pclk}]

# ---- mode -------------------------------------------------------------------

# scan_en is left free, so that its tree is timed at the port budget below
# for setup and hold, together with the chains and the functional paths. Its
# branch to the flops and clock gates on pclk is a crossing (see below).

# ---- drivers and loads ------------------------------------------------------

source [file join [file dirname [info script]] ports.sdc]

# ---- variation --------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The window and region macros have a typical view only, so they get twice
# the derate of the cells.
foreach macro {fakeram7_256x256 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ---- interfaces on clk ------------------------------------------------------

source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]

proc clk_budget {share ports way} {
  global clk_outside shift_period
  set_${way}_delay {*}$clk_outside -max [expr {$share * $shift_period}] [get_ports $ports]
  set_${way}_delay {*}$clk_outside -min 0.0                            [get_ports $ports]
}

proc scan_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits $name\[$bit\]
  }
  return $bits
}

# candidates
clk_budget 0.65 {cand_valid cand_data[*]} input
clk_budget 0.65 {cand_ready}              output

# reference fill
clk_budget 0.45 {ref_valid ref_data[*]}   input
clk_budget 0.50 {ref_ready}               output

# source fill
clk_budget 0.40 {src_valid src_data[*]}   input
clk_budget 0.50 {src_ready}               output

# results
clk_budget 0.50 {res_valid res_data[*]}   output
clk_budget 0.50 {res_ready}               input

# scan chains 0 to 35
clk_budget 0.40 [concat scan_en [scan_bits scan_in 0 35]] input
clk_budget 0.40 [scan_bits scan_out 0 35]                output

# ---- interfaces on pclk -----------------------------------------------------

set pclk_outside [at_mean_arrival pclk]
set apb_delay    4000.0
set scan_delay   [expr {0.40 * $shift_period}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# APB
set_input_delay  {*}$pclk_outside -max $apb_delay  $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0         $apb_inputs
set_output_delay {*}$pclk_outside -max $apb_delay  $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0         $apb_outputs

# scan chain 36
set_input_delay  {*}$pclk_outside -max $scan_delay [get_ports {scan_in[36]}]
set_input_delay  {*}$pclk_outside -min 0.0         [get_ports {scan_in[36]}]
set_output_delay {*}$pclk_outside -max $scan_delay [get_ports {scan_out[36]}]
set_output_delay {*}$pclk_outside -min 0.0         [get_ports {scan_out[36]}]

# ---- resets -----------------------------------------------------------------

set crossing_bound 741.0

# rst_n and presetn are asynchronous. They enter their three-stage
# synchronizers, and rst_n also clears the port gate flops, whose outputs close
# the core handshake outputs at once. Every path from them is bounded in
# delay and has no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ---- clock crossings --------------------------------------------------------

# The chains never mix clk and pclk, and the two clocks stay asynchronous
# while they shift, so their crossings keep the functional bound and have no
# hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# scan_en carries its budget on clk, so the functional bound could never be
# met on its paths to pclk. They are bounded to one shift period instead,
# with no hold check like the other crossings.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports scan_en] -to [get_clocks pclk]
