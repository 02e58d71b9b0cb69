# ----------------------------------------------------------------------------
# cts.tcl
# Top clock trees, hold and setup repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_tree.tcl
source flow/floorplan_util.tcl

# ---- design -----------------------------------------------------------------

# scan_en stays free from here on, so that hold repair also covers the shift
# paths into SI and SE.
set flow_scan_en_free 1

flow_read_stage place
flow_constraints
flow_dont_use
flow_routing_layers

# The platform prices clock wires at 51 ohm/um, while M5 has 19. This sets the
# leaf wires; the trunks are priced by the layers that they will take.
set_wire_rc -clock -layer M5

# ---- clock trees ------------------------------------------------------------

# Each engine's clock pin is a sink whose latency is the engine's own tree,
# as its timing view gives it, so that the registers of both levels meet. The
# SRAM clock pins hang on the register tree. pclk reaches only the APB
# registers in the south band.
#
# Every level of the tree gets the wider spacing of a non-default rule, and
# its trunks stay on the upper clock layers. The lower resistance shortens the
# latency, whose 5% derates count in full against every port budget.
#
# A second build, which starts from the first, reached the engines about
# 85 ps sooner at the slow corner, so the trees are built twice.
foreach pass {1 2} {
  clock_tree_synthesis -max_skew [flow_setting clock_skew] -apply_ndr full
}
flow_hook after_clock_tree [flow_setting clock_skew]
estimate_parasitics -placement

# The tree builder left an engine's registers up to 50 ps behind the top's.
# Such a late clock pin moves one level up the tree, and so does an SRAM's
# that is late after that.
set engine_views [list bpr_engine $flow_engine_build/bpr_engine_ss.lib]
set window [flow_setting macro_sink_window]
foreach pass {1 2} {
  set hoisted 0
  dict for {pin offset} [ct_macro_offsets clk $engine_views] {
    if {$offset > $window} {
      ct_hoist_sink {*}[split $pin /]
      incr hoisted
    }
  }
  if {$hoisted} {
    detailed_placement
    estimate_parasitics -placement
  }
}
ct_check_macro_sinks clk $window $engine_views

# ---- candidate port registers -----------------------------------------------

# The candidate inputs arrive at 65% of the period after the registers' mean
# clock arrival, with no minimum delay. Clocked at the mean, their registers
# needed about 50 ps of hold delay at FF, which eight hold buffers bought at
# 160 ps of SS delay, and setup missed by 27 ps. Those registers are clocked
# early instead: each of their leaf buffers gets a copy that hangs levels
# higher up the tree and takes them over. An early clock buys hold at FF
# for about 1.7 times its SS cost, a hold buffer for about 2.1. The paths
# behind the registers then start early, where they have room.

# Registers reached from the ports through at most depth cells
proc cts_port_registers {patterns depth} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} {
      continue
    }
    set frontier [list [$bterm getNet]]
    set seen {}
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || $inst in $seen} {
            continue
          }
          lappend seen $inst
          if {[[$inst getMaster] isSequential]} {
            lappend registers $inst
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  lsort -unique $registers
}

# The clock input of a register
proc cts_clock_iterm {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    error "clock tree: [$inst getName] has no clock input"
  }
  return $iterm
}

# Hangs the registers, in groups of neighbours, on buffers of their own, each
# driven from the tree net near the group whose arrival at SS lies closest to
# the registers' mean less the offset and the buffer's delay. A first try
# hung copies of the leaf buffers two stages up: the nets there ran across
# the die, and their wires made everything below them late. Returns the
# buffers.
proc cts_early_sinks {registers offset group reach prefix} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set mean  [ct_mean [dict values [ct_register_arrivals clk ss]]]

  # Tree nets driven by a buffer, with the arrival at the driver's output
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set pin  [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    if {[catch {ct_arrival clk $pin ss} at]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend nets [list $net $at $x $y]
  }

  # Groups of neighbours along the pins
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $registers]
  set buffers {}
  for {set first 0} {$first < [llength $sorted]} {incr first $group} {
    set members [lrange $sorted $first [expr {$first + $group - 1}]]
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] rx ry
      incr x $rx
      incr y $ry
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]

    set name   ${prefix}_[llength $buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [ct_iterm $buffer 1] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set emptied {}
    foreach inst $members {
      set iterm [cts_clock_iterm $inst]
      set old   [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
      lappend emptied $old
    }

    # The buffer's own delay, read with a trial input on the nearest net
    set best ""
    set best_error 1e9
    set nearest ""
    set nearest_distance 1e18
    foreach entry $nets {
      lassign $entry net at nx ny
      set distance [expr {hypot($nx - $x, $ny - $y)}]
      if {$distance < $nearest_distance && $net ni $emptied} {
        set nearest $net
        set nearest_distance $distance
      }
    }
    [ct_iterm $buffer 0] connect $nearest
    estimate_parasitics -placement
    set input_pin  [get_pins $name/A]
    set output_pin [get_pins $name/Y]
    set delay [expr {[ct_arrival clk $output_pin ss] - [ct_arrival clk $input_pin ss]}]
    [ct_iterm $buffer 0] disconnect

    set target [expr {$mean - $offset - $delay}]
    foreach entry $nets {
      lassign $entry net at nx ny
      if {$net in $emptied || [expr {hypot($nx - $x, $ny - $y)}] > $reach * $dbu} {
        continue
      }
      if {abs($at - $target) < $best_error} {
        set best $net
        set best_error [expr {abs($at - $target)}]
        set best_at $at
      }
    }
    if {$best eq ""} {
      error "clock tree: no tree net within $reach um of $name"
    }
    [ct_iterm $buffer 0] connect $best
    # A leaf net that this group emptied goes, with its buffer, and leaves
    # the list of tree nets that later groups may be driven from.
    set destroyed {}
    foreach old [lsort -unique $emptied] {
      if {[llength [$old getITerms]] == 1} {
        set leaf [[ct_iterm $old 1] getInst]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $old
        lappend destroyed $old
      }
    }
    set nets [lmap entry $nets {
      if {[lindex $entry 0] in $destroyed} {
        continue
      }
      set entry
    }]
    lappend buffers $buffer
    puts [format "clock tree: %d registers on %s, driven from %s (%.1f ps at SS, aimed at %.1f)" \
      [llength $members] $name [$best getName] $best_at $target]
  }
  return $buffers
}

set port_registers [cts_port_registers {cand_valid cand_data*} 4]
set early_copies   [cts_early_sinks $port_registers [flow_setting port_register_offset] 25 100.0 early_cand]

# The gated outputs leave from the port gate's second flops and, for
# cand_ready, from its register, beside the pins. The tree had reached the
# cand_ready gate flop about 45 ps after the registers' mean, which left its
# path 0.7 ps short at 714 ps. Each of these hangs on a buffer of its own,
# aimed at the mean.
set gate_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match *u_gate_second $name] || [string match {u_cand.cand_ready$*} $name]} {
    lappend gate_registers $inst
  }
}
if {[llength $gate_registers] != 5} {
  error "clock tree: [llength $gate_registers] gate flops and cand_ready registers found, expected 5"
}
lappend early_copies {*}[cts_early_sinks $gate_registers 0.0 1 100.0 gate_clock]

# The trees are evened out again on the global routes; the early leaves keep
# their buffers and wires as they are.
foreach copy $early_copies {
  set_dont_touch [get_cells [$copy getName]]
  set_dont_touch [get_nets [[[ct_iterm $copy 1] getNet] getName]]
}
detailed_placement
estimate_parasitics -placement
# ---- engines ------------------------------------------------------------------

# Each fill net reaches an engine's pin over a 200 um trunk across the upper
# engine, where no repeater can stand, and sign-off's extraction prices that
# stage at about 195 ps. With repair on the extracted wires the fill paths
# into the lower engines still missed by up to 52 ps, while the lower
# engines' outputs kept 68 ps or more. Since the upper engines are mirrored,
# their fill pins lie in the channel between the rows as well, at the end of
# the same trunks. Every engine's clock pin is therefore reached later,
# through delay buffers of its own.
proc cts_late_pin {instance delay} {
  set pin   [get_pins $instance/clk]
  set start [ct_arrival clk $pin ss]
  set count 0
  set cells {}
  while {[ct_arrival clk $pin ss] - $start < $delay && $count < 6} {
    set name late_${instance}_$count
    insert_buffer -load_pins $pin -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name $name
    lappend cells [get_full_name [get_cells $name*]]
    estimate_parasitics -placement
    incr count
  }
  foreach cell $cells {
    set_dont_touch [get_cells $cell]
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
  }
  puts [format "clock tree: %s/clk %.1f ps later at SS through %d buffers" $instance \
    [expr {[ct_arrival clk $pin ss] - $start}] $count]
}

foreach engine [fp_macros bpr_engine *] {
  cts_late_pin [$engine getName] [flow_setting engine_clock_delay]
}
detailed_placement
estimate_parasitics -placement

set arrivals [ct_register_arrivals clk ss]
set mean     [ct_mean [dict values $arrivals]]
set names    [lmap inst $port_registers { string map {\\ ""} [$inst getName] }]
set offsets  {}
dict for {pin at} $arrivals {
  if {[string map {\\ ""} [string range $pin 0 [string last / $pin]-1]] in $names} {
    lappend offsets [expr {$at - $mean}]
  }
}
if {[llength $offsets] != [llength $port_registers]} {
  error "clock tree: [llength $offsets] of [llength $port_registers] candidate port registers have an arrival"
}
puts [format "clock tree: %d candidate port registers on %d early leaves, %.1f to %.1f ps from the registers' mean at SS" \
  [llength $port_registers] [llength $early_copies] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# The trunks are balanced as if they ran on the clock layers, but the router
# took some of them in the fill band down to M4 and M2, which left the
# registers there 60 ps late. They are held to the clock layers.
flow_hook upper_layer_nets [concat [ct_trunk_nets clk] [ct_trunk_nets pclk]] [flow_setting clock_layers]

# ---- port budgets -----------------------------------------------------------

# The port delays count from the registers' mean arrival once the trees stand.
set ::clock_tree_built 1
flow_constraints

# ---- repair -----------------------------------------------------------------

# Hold delay on the candidate port paths is bought at FF and paid at SS, where
# an RVT buffer takes about 2.3 times its FF delay and an LVT one about 2.1
# times. The repairs after the tree, whose setup pass pads hold too, take LVT
# buffers only.
set_dont_use [flow_setting repair_barred_cells]

estimate_parasitics -placement
flow_step repair_design
repair_timing -setup
repair_timing -hold -hold_margin [flow_setting hold_margin]

# ---- port buffers -----------------------------------------------------------

# Every input that switches meets one buffer first. After the repairs of the
# fourth layout rst_n went straight to two port gate flops beside its buffer,
# which sign-off's port buffer rule fails. Such a port gets a buffer of its
# own, which later repairs may not take away.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name port_[regsub -all {\W} [$bterm getName] _]
  insert_buffer -load_pins [get_pins [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]] -buffer_cell BUFx4f_ASAP7_75t_L \
    -buffer_name $name
  set_dont_touch [get_cells $name*]
  puts "ports: [$bterm getName] met [llength $loads] loads with no buffer; $name now takes them"
}

detailed_placement
check_placement

# ---- save -------------------------------------------------------------------

estimate_parasitics -placement
flow_save cts
flow_report cts [concat [ct_figures clk] [ct_figures pclk]]
