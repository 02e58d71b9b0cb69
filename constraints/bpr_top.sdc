# ----------------------------------------------------------------------------
# bpr_top.sdc
# Top level, functional mode
# ----------------------------------------------------------------------------

# ---- clocks -----------------------------------------------------------------

if {![info exists clk_period]} {
  set clk_period 741.0
}
set pclk_period 10000.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 22.3  [get_clocks clk]
set_clock_uncertainty -hold  8.0   [get_clocks clk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [get_clocks pclk]

# ---- mode -------------------------------------------------------------------

# scan_en is held low in functional mode, which deselects the scan input of
# every flop and leaves every clock gate to its enable. The flow may leave it
# free so that the shift paths also get hold repair.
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
  global clk_outside clk_period
  set_${way}_delay {*}$clk_outside -max [expr {$share * $clk_period}] [get_ports $ports]
  set_${way}_delay {*}$clk_outside -min 0.0                          [get_ports $ports]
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
set scan_delay   [expr {0.40 * $pclk_period}]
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

# ---- scan ports -------------------------------------------------------------

# The chains carry data only while scan_en is high, which functional mode
# never has.
if {[info exists flow_scan_en_free] && $flow_scan_en_free && [info exists flow_scan_in_hold] && $flow_scan_in_hold} {
  # A flow step that sets flow_scan_in_hold keeps the scan ports' hold, which
  # shift mode checks at the same clock arrivals. A chain can end on an
  # early-clocked candidate port register, whose output reached scan_out
  # 6 ps short of hold at FF with no repair.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to   [get_ports {scan_out[*]}]
} else {
  # The scan ports are not timed at functional speed.
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to   [get_ports {scan_out[*]}]
}

# ---- resets -----------------------------------------------------------------

set crossing_bound $clk_period

# rst_n and presetn are asynchronous. They enter their three-stage
# synchronizers, and rst_n also clears the port gate flops, whose outputs close
# the core handshake outputs at once. Every path from them is bounded in
# delay and has no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ---- clock crossings --------------------------------------------------------

# clk and pclk are asynchronous. The configuration shadow, the commit and
# fetch handshakes and the status snapshots cross through synchronized
# handshakes whose data stand still while they are read, so each crossing is
# bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
