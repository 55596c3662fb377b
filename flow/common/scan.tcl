# Scan flop replacement and chain stitching

namespace eval scan {}

# Replace every DFFHQNx* flop by its SDFH twin of equal drive and Vt.
# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
# Flops with an asynchronous set or reset (DFFASRHQN) have no scan twin and stay out.
proc scan::replace_flops { scan_enable exclude_pattern } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set replaced 0
  set excluded 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
      continue
    }
    set name [$inst getName]
    if { $exclude_pattern ne "" && [regexp $exclude_pattern $name] } {
      incr excluded
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $scan_master eq "NULL" } {
      utl::error FLW 701 "No scan twin for $master_name ($name)."
    }

    # Record the signal nets, then rebuild the flop
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename "${name}__replaced"
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach { pin net } $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr replaced
  }

  utl::info FLW 702 "Scan: $replaced flops replaced by SDFH, $excluded excluded by pattern."
  return $replaced
}

# Put the test enable of every clock gate whose SE is tied low onto scan_en.
# Yosys clockgate ties SE low, so without this the gated registers would not shift.
proc scan::connect_clock_gates { scan_enable } {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set connected 0
  set dangling_ties {}

  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    if { $net eq $enable_net } {
      continue
    }
    if { $net ne "NULL" && ![scan::net_is_tied_low $net] } {
      utl::warn FLW 703 "Clock gate [$inst getName] has SE on [$net getName], left as is."
      continue
    }
    $se disconnect
    $se connect $enable_net
    incr connected
    if { $net ne "NULL" } {
      lappend dangling_ties $net
    }
  }
  scan::remove_unloaded_ties $dangling_ties

  utl::info FLW 704 "Scan: $connected clock gate test enables moved onto $scan_enable."
  return $connected
}

proc scan::net_is_tied_low { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# Remove tie cells and nets that no longer drive anything.
# A net is removed only when every driver on it is a tie cell.
proc scan::remove_unloaded_ties { nets } {
  foreach net [lsort -unique $nets] {
    set loads 0
    set ties {}
    set other_drivers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        lappend ties [$iterm getInst]
      } else {
        incr other_drivers
      }
    }
    if { $loads > 0 || $other_drivers > 0 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    foreach inst $ties {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Scan flops of the block, as odb instances
proc scan::flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

# Tie every scan input to its own output until the chains are stitched.
# Each flop is then a chain of one, with no long net to pull placement.
proc scan::tie_scan_inputs { } {
  foreach flop [scan::flops] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [[$flop findITerm QN] getNet]
  }
}

# Order the flops of one chain region as a U: north along the west half,
# south along the east half, in bands of band_height, so that the chain
# starts and ends near the south edge where the scan pins are.
proc scan::order_u { flops band_height } {
  if { [llength $flops] == 0 } {
    return {}
  }
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [$flop getLocation] 0]
  }
  set xs [lsort -integer $xs]
  set x_split [lindex $xs [expr { [llength $xs] / 2 }]]

  set up {}
  set down {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr { $y / $band_height }]
    if { $x < $x_split } {
      set key_x [expr { $band % 2 ? -$x : $x }]
      lappend up [list $band $key_x $flop]
    } else {
      set key_x [expr { $band % 2 ? $x : -$x }]
      lappend down [list $band $key_x $flop]
    }
  }
  set up [lsort -integer -index 1 $up]
  set up [lsort -integer -index 0 -increasing $up]
  set down [lsort -integer -index 1 $down]
  set down [lsort -integer -index 0 -decreasing $down]

  set ordered {}
  foreach entry [concat $up $down] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Stitch the scan flops into chain_count chains by location.
# The die is cut into vertical strips of equal flop count, one chain each,
# west to east in the order of the scan_in and scan_out bits.
proc scan::stitch_by_location { chain_count scan_in scan_out } {
  set block [ord::get_db_block]
  set band_height [expr { [$block micronsToDbu 5.4] }]

  set by_x {}
  foreach flop [scan::flops] {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]

  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set first [expr { $chain * $total / $chain_count }]
    set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
    set members {}
    foreach entry [lrange $by_x $first $last] {
      lappend members [lindex $entry 1]
    }
    set ordered [scan::order_u $members $band_height]

    # Scan input pin to the first flop
    set previous_net [scan::port_net $scan_in\[$chain\]]
    foreach flop $ordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$flop findITerm QN] getNet]
    }

    # Last flop to the scan output pin
    scan::drive_port $scan_out\[$chain\] $previous_net
    utl::info FLW 705 "Scan: chain $chain has [llength $ordered] flops."
  }
}

proc scan::port_net { port_name } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if { $bterm eq "NULL" } {
    utl::error FLW 706 "Scan port $port_name not found."
  }
  return [$bterm getNet]
}

# Drive an output port from a new net. The port keeps its own buffers: the
# input of the first buffer behind the port moves onto the new net, and the
# tie that drove it is removed once it drives nothing.
proc scan::drive_port { port_name net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" } {
    utl::error FLW 707 "Scan port $port_name not found."
  }

  # Walk back through the buffers in front of the port
  set sink $bterm
  set source_net [$bterm getNet]
  while { $source_net ne "NULL" } {
    set buffer "NULL"
    foreach iterm [$source_net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer eq "NULL" } {
      break
    }
    set sink [$buffer findITerm A]
    set source_net [$sink getNet]
  }
  if { $source_net eq $net } {
    return
  }

  $sink disconnect
  $sink connect $net
  if { $source_net ne "NULL" } {
    scan::remove_unloaded_ties [list $source_net]
  }
}

# Buffer every output port that a cell other than a buffer drives, such as
# a stitched chain's last flop. The buffer is kept out of later repairs,
# which would otherwise remove it again.
proc scan::buffer_output_ports { buffer_cell } {
  set block [ord::get_db_block]
  set count 0
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set buffered 1
      }
    }
    if { $buffered } {
      continue
    }
    regsub -all {[\[\]]} [$bterm getName] _ safe
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$safe -net_name port_net_$safe
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend buffers [$iterm getInst]
        utl::info FLW 709 "Ports: [$bterm getName] buffered by [[$iterm getInst] getName]."
      }
    }
    incr count
  }

  # Connect the supplies first, since global_connect passes over a cell kept from repair
  global_connect
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  utl::info FLW 708 "Ports: $count output ports buffered."
}
