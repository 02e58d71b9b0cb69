# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# ASAP7's scan flops have only QN, as do the plain flops that synthesis may
# use, so every chain inverts at each stage. No scan flop has an asynchronous
# reset, and the RTL has none.

# ---- twins ------------------------------------------------------------------

proc scan_twin {master} {
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_([LR])$} $master -> size flavour]} {
    return SDFH${size}_ASAP7_75t_$flavour
  }
  return ""
}

proc scan_is_flop {master} {
  string match SDFH*_ASAP7_75t_* $master
}

# ---- synchronizers ----------------------------------------------------------

# Synthesis lists the synchronizer instances. Their flops stay plain and out
# of the chains, so that no chain passes through or ends on a first stage.
proc scan_synchronizers {} {
  global flow_build
  set file $flow_build/synchronizers.txt
  if {![file exists $file]} {
    error "scan: $file is missing; it comes from synthesis"
  }
  set listing [open $file]
  set paths [lmap line [split [read $listing] "\n"] { string trim $line }]
  close $listing
  lsearch -all -inline -not -exact $paths ""
}

proc scan_in_synchronizer {name paths} {
  set plain [string map {\\ ""} $name]
  foreach path $paths {
    if {[string first "$path." $plain] == 0} {
      return 1
    }
  }
  return 0
}

# ---- swap -------------------------------------------------------------------

proc scan_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $port connect $net
  }
  return $net
}

# Replaces each plain flop by its scan twin under the same name, with SE on
# scan_en and SI open until the chains are stitched.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_net $block scan_en]
  set synchronizers [scan_synchronizers]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[scan_in_synchronizer $name $synchronizers]} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept synchronizer flops kept plain"
  return $swapped
}

# ---- clock domains ----------------------------------------------------------

# The port that clocks a pin, through buffers, inverters and clock gates.
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set iterm ""
    foreach one [$inst getITerms] {
      if {[$one isInputSignal]} {
        set iterm $one
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# ---- stitching --------------------------------------------------------------

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cuts the flops into bands of equal count from south to north, one band a
# chain, and snakes through each band in strips about strip_um tall.
proc scan_order {flops chains strip_um} {
  set placed [lmap inst $flops { list $inst {*}[scan_centre $inst] }]
  set placed [lsort -integer -index 2 $placed]
  set total [llength $placed]
  set strip [expr {round($strip_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $placed $first $last]
    set bottom [lindex $band 0 2]
    set strips {}
    foreach flop $band {
      dict lappend strips [expr {([lindex $flop 2] - $bottom) / $strip}] $flop
    }
    set path {}
    set eastward 1
    foreach key [lsort -integer [dict keys $strips]] {
      set row [lsort -integer -index 1 [dict get $strips $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend path {*}[lmap flop $row { lindex $flop 0 }]
      set eastward [expr {!$eastward}]
    }
    lappend order $path
  }
  return $order
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

# Moves an output port from its tie cell onto a net.
proc scan_drive_port {block name net} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set old [$port getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $port disconnect
    scan_drop_tie $old
  }
  $port connect $net
}

# A net that only a tie cell drives and nothing reads goes, with the cell.
proc scan_drop_tie {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc scan_connect_chain {block chain in_port out_port} {
  set net [scan_net $block $in_port]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [scan_output_net $inst]
  }
  scan_drive_port $block $out_port $net
}

# Stitches the scan flops of each clock port into its chains. domains is a
# list of {clock_port first_chain chain_count}; chain c runs from
# scan_in[c] to scan_out[c].
proc scan_stitch {domains {strip_um 10.0}} {
  global flow_build
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop [[$inst getMaster] getName]]} {
      dict lappend flops [scan_clock_port [$inst findITerm CLK]] $inst
    }
  }
  set known [lmap domain $domains { lindex $domain 0 }]
  foreach port [dict keys $flops] {
    if {$port ni $known} {
      error "scan: [llength [dict get $flops $port]] scan flops are clocked from '$port', which has no chains"
    }
  }

  set listing [open $flow_build/scan_chains.txt w]
  foreach domain $domains {
    lassign $domain port first count
    if {![dict exists $flops $port]} {
      error "scan: no scan flop is clocked from $port"
    }
    set chains [scan_order [dict get $flops $port] $count $strip_um]
    for {set index 0} {$index < $count} {incr index} {
      set chain [lindex $chains $index]
      set number [expr {$first + $index}]
      scan_connect_chain $block $chain scan_in\[$number\] scan_out\[$number\]
      puts $listing [format "%-3d %-5s %6d  %s  %s" $number $port [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
  }
  close $listing
}

# Passes each chain of a hardened block straight to the top's ports: chain c
# of the instance at position p uses scan_in and scan_out bit p * count + c.
proc scan_pass_block {master count} {
  set block [ord::get_db_block]
  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set named [$inst getName] $inst
    }
  }
  set position 0
  foreach name [lsort -dictionary [dict keys $named]] {
    set inst [dict get $named $name]
    for {set chain 0} {$chain < $count} {incr chain} {
      set number [expr {$position * $count + $chain}]
      set input [$inst findITerm scan_in\[$chain\]]
      set net [scan_net $block scan_in\[$number\]]
      set old [$input getNet]
      if {$old ne $net} {
        if {$old ne "NULL"} {
          $input disconnect
          scan_drop_tie $old
        }
        $input connect $net
      }
      set output [$inst findITerm scan_out\[$chain\]]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_out_$chain]
        $output connect $net
      }
      scan_drive_port $block scan_out\[$number\] $net
    }
    incr position
  }
}
