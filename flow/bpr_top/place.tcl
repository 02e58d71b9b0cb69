# ----------------------------------------------------------------------------
# place.tcl
# Top placement, scan stitching and first repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source flow/floorplan_util.tcl

# ---- design -----------------------------------------------------------------

# The top is placed with ideal clocks, so it reads the engine's views
# written with the engine's own tree ideal as well.
set flow_engine_clock ideal
flow_read_stage floorplan
flow_constraints
flow_dont_use
flow_routing_layers

# ---- placement --------------------------------------------------------------

# The timing-driven placement comes before the chains. Chains stitched from a
# placement by wire length alone tied each flop to neighbours of that
# placement and held it there against timing, so that registers of one stage
# stayed spread over the die.
set density 0.60
global_placement -timing_driven -routability_driven -density $density

# ---- candidate ready --------------------------------------------------------

# The candidate flags arrive at 65% of the period and cand_ready leaves at
# 65%, so its register and the gates between that register and the candidate
# pins are moved next to the pins. Only the ready state, which comes from
# registers, then crosses to the dispatcher. Legalization and repair follow.

# Logic cells reached from the nets, forward through inputs or backward
# through drivers, and the registers where the search stops
proc place_cone {nets direction} {
  set cells {}
  set registers {}
  set frontier $nets
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set entered [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$entered || [$master isBlock] || $inst in $cells} {
          continue
        }
        if {[$master isSequential]} {
          lappend registers $inst
          continue
        }
        lappend cells $inst
        foreach other [$inst getITerms] {
          set leaves [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$leaves && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  list $cells [lsort -unique $registers]
}

set block      [ord::get_db_block]
set ready_port [$block findBTerm cand_ready]
lassign [place_cone [list [$ready_port getNet]] backward] output_cells ready_register
if {[llength $ready_register] != 1} {
  error "place: cand_ready comes from [llength $ready_register] registers, expected one"
}
set flag_nets [lmap port {cand_valid cand_data[8] cand_data[9] cand_data[10]} { [$block findBTerm $port] getNet }]
lassign [place_cone $flag_nets forward] flag_cells
lassign [place_cone [list [[$ready_register findITerm D] getNet]] backward] ready_cells

set moved [concat $ready_register $output_cells]
foreach inst $flag_cells {
  if {$inst in $ready_cells} {
    lappend moved $inst
  }
}
set pin   [lindex [[lindex [$ready_port getBPins] 0] getBoxes] 0]
set x     [expr {[$pin xMax] + 2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set y     [expr {([$pin yMin] + [$pin yMax]) / 2}]
foreach inst $moved {
  $inst setLocation $x $y
}
puts "place: cand_ready register and [expr {[llength $moved] - 1}] cells moved next to the candidate pins"

# ---- scan chains ------------------------------------------------------------

# Chains 0 to 31 are the engines' own, 8 each, passed to the top's ports.
# The top's clk flops form chains 32 to 35 and its pclk flops chain 36.
scan_pass_block bpr_engine 8
scan_stitch {{clk 32 4} {pclk 36 1}}

# The density limits of the floorplan steer global placement only. The
# legalizer would take them for hard blockages, so they go before it.
fp_drop_density_limits

# ---- repair -----------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
flow_step repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ---- save -------------------------------------------------------------------

estimate_parasitics -placement
flow_save place
flow_report place
