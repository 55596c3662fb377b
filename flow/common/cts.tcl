# Clock tree, then setup and hold repair on the propagated clocks
#
# The macros' ungated clock pins leave the clock net before the tree is
# built and join the register tree's nearest leaf afterwards, because the tree builder
# puts them on a macro tree of their own that arrives well before the
# registers. Hardened blocks stay on the tree, which balances them by the
# insertion delay of their timing view.

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/supply.tcl
source $::env(LEVEL_HOOKS)
read_db $::env(LEVEL_DIR)/placed.odb
source $flow_dir/common/constraints.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Clock wires are estimated on one layer's RC, M5 unless a level names
# another (CTS_CLOCK_WIRE_LAYER); M5's resistance is a third of the
# platform's default estimate
set clock_wire_layer [expr { [info exists ::env(CTS_CLOCK_WIRE_LAYER)] ? $::env(CTS_CLOCK_WIRE_LAYER) : "M5" }]
set_wire_rc -clock -layer $clock_wire_layer

# Take the memory macros' clock pins off the clock nets. A pin behind a
# clock gate stays, since the tree builder treats the gate as a sink and
# builds the gated net's own tree.
proc gated_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set hung {}
set gated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [lsearch -exact $::env(TREE_MACROS) [$master getName]] >= 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    if { [lsearch -exact $::env(MACRO_CLOCK_PINS) [[$iterm getMTerm] getName]] < 0 } {
      continue
    }
    if { [gated_net $net] } {
      lappend gated $net
      continue
    }
    lappend hung $iterm $net
    $iterm disconnect
  }
}
utl::info FLW 770 "Clock tree: [expr { [llength $hung] / 2 }] macro clock pins taken off the tree."

# Take the hardened blocks' clock pins off the tree as well. Each is driven
# after the tree is built from a tap whose arrival, plus the block's own
# insertion delay from its view, meets the registers next to it.
set balanced {}
foreach inst [$block getInsts] {
  foreach { master_name pin_name } $::env(BALANCED_MACROS) {
    if { [[$inst getMaster] getName] eq $master_name } {
      set iterm [$inst findITerm $pin_name]
      lappend balanced $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
utl::info FLW 773 "Clock tree: [expr { [llength $balanced] / 2 }] block clock pins taken off the tree."

# Upsize the gates that drive a macro's clock pin alone. The x1 gate that
# synthesis gives them reached 440 ps of slew over the 30 to 55 um to the
# pin of the outer macro in each pair.
foreach net [lsort -unique $gated] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [[$inst getMaster] getName] ne $::env(MACRO_GATE_CELL) } {
      $inst swapMaster [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
    }
  }
}
utl::info FLW 772 "Clock tree: [llength [lsort -unique $gated]] macro clock gates sized to $::env(MACRO_GATE_CELL)."

# Give each cluster of gated registers a clock gate of its own
# A gate's registers hung on a tree of their own below the gate, and
# clocked up to 160 ps after the registers of the ungated tree at the top.
# Split into groups of the tree's cluster size, each on a gate at its
# centre, they hang one gate below a leaf and need no tree of their own. A
# level asks for this with TREE_GATE_CELL, the gates' master.
source $flow_dir/common/tree_structure.tcl
set gated_trees {}
if { [info exists ::env(TREE_GATE_CELL)] } {
  set gated_trees [tree::split_clock_gates $::env(CTS_CLUSTER_SIZE) $::env(CTS_CLUSTER_DIAMETER) \
    $::env(TREE_GATE_CELL)]
}
# A level may give the ungated registers of its balanced clock groups on
# buffers of their own (REGISTER_GROUP_CELL), of the clock gates' delay: an
# ICGx3 and a BUFx3, both LVT, each driving 18 fF, reach their registers'
# clock pins at 55.0 and 55.7 ps at SS and at 28.5 and 29.1 ps at FF.
# Gates and buffers are then the sinks of one tree.
set register_groups 0
if { [info exists ::env(REGISTER_GROUP_CELL)] } {
  set root_net [[$block findBTerm $::env(BALANCED_CLOCK)] getNet]
  set register_groups [tree::group_free_registers $root_net $::env(CTS_CLUSTER_SIZE) \
    $::env(CTS_CLUSTER_DIAMETER) $::env(REGISTER_GROUP_CELL)]
}

# Build the tree
# With gates split, the tree builder is given its nets: the root of every
# clock and the gated nets that keep a tree. Gated nets left out get no
# buffers. The tree builder takes clock gates for macros and clustered them
# by four within 360 um, so gates are clustered as registers are.
set tree_nets {}
if { [info exists ::env(TREE_GATE_CELL)] } {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend tree_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
    }
  }
  foreach net $gated_trees {
    lappend tree_nets [$net getName]
  }
  set tree_nets [list -clk_nets $tree_nets \
    -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
}
# The tree builder clusters its sinks (registers, or the gates and group
# buffers above) onto leaf buffers by CTS_LEAF_SINKS within
# CTS_LEAF_DIAMETER um where the level gives these, else by the registers'
# cluster size and diameter.
set leaf_sinks $::env(CTS_CLUSTER_SIZE)
set leaf_diameter $::env(CTS_CLUSTER_DIAMETER)
if { [info exists ::env(CTS_LEAF_SINKS)] } {
  set leaf_sinks $::env(CTS_LEAF_SINKS)
  set leaf_diameter $::env(CTS_LEAF_DIAMETER)
}
utl::info FLW 905 "Clock tree: sinks clustered onto leaf buffers by $leaf_sinks within $leaf_diameter um."
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $leaf_sinks \
  -sink_clustering_max_diameter $leaf_diameter {*}$tree_nets

# Hang each macro clock pin on the nearest leaf buffer of its own clock.
# A leaf buffer drives register clock pins; the nearest is taken by the
# distance from the buffer to the macro's pin.
proc leaf_buffers_of { root_net } {
  set leaves {}
  set pending [list $root_net]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set drives_register 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match BUF* $master_name] || [string match INV* $master_name] } {
        set out [$inst findITerm Y]
        if { [$out getNet] ne "NULL" } {
          lappend pending [$out getNet]
        }
      } elseif { [$iterm isClocked] || [string match ICG* $master_name] } {
        set drives_register 1
      }
    }
    if { $drives_register } {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaf_cache [dict create]
set macro_buffers [dict create]
foreach { iterm root_net } $hung {
  set root_name [$root_net getName]
  if { ![dict exists $leaf_cache $root_name] } {
    dict set leaf_cache $root_name [leaf_buffers_of $root_net]
  }
  lassign [$iterm getAvgXY] - px py
  set best "NULL"
  set best_distance -1
  foreach net [dict get $leaf_cache $root_name] {
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      lassign [[$driver getInst] getLocation] bx by
      set distance [expr { abs($bx - $px) + abs($by - $py) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  if { $best eq "NULL" } {
    set best $root_net
  }
  # A level may give each macro's clock pins a buffer of their own
  # (MACRO_CLOCK_BUFFER), beside the leaf buffer and on that buffer's input,
  # so that the leaf's registers keep their load. Hung on the top's leaves,
  # the FIFO macros' clock pins (25 fF each, two to a macro) loaded seven
  # BUFx12f leaves of 22 registers to 68 ps of slew at the slow corner on
  # the M3 estimate, and signoff's clock slew check failed on those leaves'
  # pins alone (141 pins at the typical corner in the fourth pass).
  set leaf_driver "NULL"
  foreach driver [$best getITerms] {
    if { [$driver isOutputSignal] } {
      set leaf_driver [$driver getInst]
    }
  }
  set leaf_input "NULL"
  if { $leaf_driver ne "NULL" && [$leaf_driver findITerm A] ne "NULL" } {
    set leaf_input [[$leaf_driver findITerm A] getNet]
  }
  if { [info exists ::env(MACRO_CLOCK_BUFFER)] && $leaf_input ne "NULL" } {
    set macro_inst [$iterm getInst]
    set key "[$macro_inst getName] [$best getName]"
    if { ![dict exists $macro_buffers $key] } {
      set index [dict size $macro_buffers]
      set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
      set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
      lassign [$leaf_driver getLocation] lx ly
      $buffer setLocation $lx $ly
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $leaf_input
      set macro_net [odb::dbNet_create $block macro_clock_net_$index]
      $macro_net setSigType CLOCK
      [$buffer findITerm Y] connect $macro_net
      dict set macro_buffers $key $macro_net
      utl::info FLW 784 "Clock tree: [$macro_inst getName] clock pins on [$buffer getName], beside\
  [$leaf_driver getName] on [$leaf_input getName]."
    }
    $iterm connect [dict get $macro_buffers $key]
  } else {
    $iterm connect $best
  }
  utl::info FLW 771 "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
[format %.1f [expr { $best_distance / 1000.0 }]] um from its buffer."
}
if { [dict size $macro_buffers] > 0 } {
  global_connect
}

# Time the built tree: read the SDC again with the tree's latency
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Pad the early leaves of the balanced clock's tree up to its latest one
# (TREE_PAD_BUFFER). In the ninth pass's first tree, with gates and register
# groups as sinks of one tree, the leaves' sinks spread over 121 ps at SS and
# 96 ps at FF on the estimate, the far ends of the strip latest, and hold
# repair then added 23,850 cells and stopped at -142.5 ps.
# Where hold is repaired on the platform's clock wire estimate, which read
# within 4 ps of global route's hold on the third pass, the leaves are
# padded on it too: padded on the M3 estimate, the eighth pass's tree read
# 628 to 701 ps at SS and 378 to 452 ps at FF on the platform's, against
# 647 to 719 ps and 391 to 449 ps padded on it.
if { [info exists ::env(TREE_PAD_BUFFER)] } {
  set platform_pad [expr { [info exists ::env(CTS_HOLD_PLATFORM_CLOCK_RC)] && $::env(CTS_HOLD_PLATFORM_CLOCK_RC) }]
  if { $platform_pad } {
    source $::env(SET_RC_TCL)
  }
  tree::pad_leaves [[$block findBTerm $::env(BALANCED_CLOCK)] getNet] $::env(TREE_PAD_BUFFER) \
    $::env(TREE_PAD_STEP_PS) $::env(TREE_PAD_ROUNDS)
  if { $platform_pad } {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
}

# Delay the registers' tree by the clock gates' own delay
# The tree builder balances the gates' clock pins with the registers', so
# the registers below a gate clock one gate's delay later than the others
# (47 ps at the slow corner on the M3 estimate). Buffers at the root of the
# register tree, which the tree builder names after the clock net, take it
# back, counted from the delay of the first.
if { [info exists ::env(TREE_GATE_CELL)] } {
  set registers_net [$block findNet "$::env(BALANCED_CLOCK)_regs"]
  if { $registers_net eq "NULL" && $register_groups == 0 } {
    utl::error FLW 894 "No register tree $::env(BALANCED_CLOCK)_regs to delay."
  }
  sta::find_timing_cmd 1
  lassign [tree::register_arrivals $::env(BALANCED_CLOCK)] gated_arrival free_arrival
  set offset [expr { $gated_arrival - $free_arrival }]
  set count 0
  # With the registers grouped there is one tree and no register root to delay
  if { $registers_net ne "NULL" && $offset > $::env(BALANCE_BUFFER_PS) / 2.0 } {
    set count [expr { max(1, round($offset / double($::env(BALANCE_BUFFER_PS)))) }]
    tree::delay_net $registers_net $count $::env(CTS_ROOT_BUFFER)
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    lassign [tree::register_arrivals $::env(BALANCED_CLOCK)] gated_arrival free_arrival
    set step [expr { ($offset - ($gated_arrival - $free_arrival)) / $count }]
    set more [expr { $step > 1.0 ? round(($gated_arrival - $free_arrival) / $step) : 0 }]
    if { $more > 0 } {
      set last [$block findNet "[$registers_net getName]_delay[expr { $count - 1 }]"]
      tree::delay_net $last $more $::env(CTS_ROOT_BUFFER)
      incr count $more
      estimate_parasitics -placement
      sta::find_timing_cmd 1
      lassign [tree::register_arrivals $::env(BALANCED_CLOCK)] gated_arrival free_arrival
    }
  }
  utl::info FLW 895 [format "Clock tree: registers below gates at %.1f ps, others at %.1f ps (slow), after %d\
buffers at the register tree's root (%.1f ps before)." $gated_arrival $free_arrival $count $offset]
}

# Delay the whole tree behind its port
# A level may put buffers between a clock's port and its tree
# (ROOT_DELAY_BUFFERS), so that a block's clock pin far from the port can
# be driven from ahead of them and still meet its target.
if { [info exists ::env(ROOT_DELAY_BUFFERS)] && $::env(ROOT_DELAY_BUFFERS) > 0 } {
  set port_net [[$block findBTerm $::env(BALANCED_CLOCK)] getNet]
  tree::delay_net $port_net $::env(ROOT_DELAY_BUFFERS) $::env(CTS_ROOT_BUFFER)
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  lassign [tree::register_arrivals $::env(BALANCED_CLOCK)] gated_arrival free_arrival
  utl::info FLW 896 [format "Clock tree: %d buffers behind the %s port, registers at %.1f and %.1f ps\
(slow)." $::env(ROOT_DELAY_BUFFERS) $::env(BALANCED_CLOCK) $gated_arrival $free_arrival]
}

# Rising-edge clock arrival at a pin, in ps, at the slow (max) or fast (min) corner
proc rise_arrival { pin min_max } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if { $path eq "NULL" || $path eq "" } {
    return ""
  }
  return [expr { [$path arrival] * 1e12 }]
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Largest max_clock_tree_path value of a block's slow view, in ps
proc insertion_delay { master_name } {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if { ![string match *${master_name}_slow.lib $lib] } {
      continue
    }
    set text [read [open $lib]]
    set scale [expr { [regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0 }]
    set delay -1
    set start 0
    while { [set start [string first max_clock_tree_path $text $start]] >= 0 } {
      set end [string first "timing()" $text $start]
      set pin_end [string first "pin(" $text $start]
      if { $end < 0 || ($pin_end >= 0 && $pin_end < $end) } {
        set end $pin_end
      }
      set segment [string range $text $start [expr { $end < 0 ? "end" : $end }]]
      incr start
      foreach { - values } [regexp -all -inline {values\(\s*"([^)]*)"\s*\)} $segment] {
        foreach value [split [string map {"\"" "" "," " " "\\" " "} $values]] {
          if { [string is double -strict $value] && $value * $scale > $delay } {
            set delay [expr { $value * $scale }]
          }
        }
      }
    }
    if { $delay < 0 } {
      utl::error FLW 774 "No max_clock_tree_path in $lib."
    }
    return $delay
  }
  utl::error FLW 775 "No slow view of $master_name among the libraries."
}

# Nets of an ungated clock tree below a root net, each with its driving buffer
proc tree_taps { root_net } {
  set taps {}
  set pending [list $root_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      # A macro's own clock buffer is no tap
      if { [$iterm isOutputSignal] && [string match BUF* $master_name]
           && ![string match macro_clock_buffer_* [[$iterm getInst] getName]] } {
        lappend taps $net $iterm
      }
      if { [$iterm isInputSignal] && [string match BUF* $master_name] } {
        set out [[$iterm getInst] findITerm Y]
        if { [$out getNet] ne "NULL" } {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $taps
}

# Number of buffers in a chain from a tap at the given distance (um) whose
# predicted arrival at the pin comes closest to the goal (ps): one at each
# end and one every BALANCE_SEGMENT_UM between, more where the pin needs
# more delay.
# Each buffer counts at BALANCE_BUFFER_PS and the repeated wire at
# BALANCE_PS_PER_UM.
proc chain_length { arrival distance goal } {
  set least [expr { max(1, int(ceil($distance / $::env(BALANCE_SEGMENT_UM))) + 1) }]
  set wire [expr { $distance * $::env(BALANCE_PS_PER_UM) }]
  set count [expr { round(($goal - $arrival - $wire) / double($::env(BALANCE_BUFFER_PS))) }]
  set count [expr { min(max($count, $least), $::env(BALANCE_MAX_BUFFERS)) }]
  set predicted [expr { $arrival + $wire + $count * $::env(BALANCE_BUFFER_PS) }]
  return [list $count $predicted]
}

# Tap (net and driver) within max_distance (um) of the pin at x, y, and the
# length of its chain, whose predicted arrival comes closest to the goal (ps).
# Of taps within a buffer's delay of each other, the nearer one wins, since
# its chain is shorter.
proc best_tap { taps x y goal max_distance } {
  set best {}
  set best_cost -1
  foreach { net driver } $taps {
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr { (abs($bx - $x) + abs($by - $y)) / 1000.0 }]
    set arrival [rise_arrival [sta_pin $driver] max]
    if { $arrival eq "" || $distance > $max_distance } {
      continue
    }
    lassign [chain_length $arrival $distance $goal] count predicted
    set cost [expr { abs($predicted - $goal) + 0.01 * $distance }]
    if { $best_cost < 0 || $cost < $best_cost } {
      set best [list $net $driver $count]
      set best_cost $cost
    }
  }
  return $best
}

# Build a chain of buffers from a tap to a block's clock pin: the first
# beside the tap's driver, so that the tap carries one more input, the last
# at the pin, and the others spread evenly between them, first in x at the
# driver's row, then in y, kept below the pin by BALANCE_PIN_CLEARANCE_UM.
# With the last buffer a segment short of the pin (the thirteenth pass), the
# east slice's pin was driven over 62.6 um of wire at a 79 ps slew (SS),
# which the slice's view, timed at a sharp edge, does not see: inside that
# slice the registers clocked about 15 ps later than the view gave, and the
# flat timing of both netlists missed hold by 4.5 ps on its inputs. The
# chain's cells and nets are named after the pin's index.
proc build_chain { index tap iterm } {
  set block $::block
  set buffer_master $::buffer_master
  lassign $tap net driver count
  remove_chain $index
  lassign [[$driver getInst] getLocation] bx by
  lassign [$iterm getAvgXY] - px py
  set limit [expr { $py - [$block micronsToDbu $::env(BALANCE_PIN_CLEARANCE_UM)] }]
  set dx [expr { $px - $bx }]
  set dy [expr { $py - $by }]
  set length [expr { abs($dx) + abs($dy) }]
  set input_net $net
  for { set k 0 } { $k < $count } { incr k } {
    set along [expr { $count > 1 ? $length * $k / double($count - 1) : 0.0 }]
    if { $along <= abs($dx) } {
      set x [expr { $bx + ($dx < 0 ? -$along : $along) }]
      set y $by
    } else {
      set x $px
      set y [expr { $by + ($dy < 0 ? -1 : 1) * ($along - abs($dx)) }]
    }
    set y [expr { min($y, $limit) }]
    set buffer [odb::dbInst_create $block $buffer_master balance_buffer_${index}_$k]
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block balance_net_${index}_$k]
    $output_net setSigType CLOCK
    [$buffer findITerm Y] connect $output_net
    set input_net $output_net
  }
  $iterm connect $input_net
  global_connect
}

proc remove_chain { index } {
  set block $::block
  for { set k 0 } { $k < $::env(BALANCE_MAX_BUFFERS) } { incr k } {
    set buffer [$block findInst balance_buffer_${index}_$k]
    if { $buffer ne "NULL" } {
      odb::dbInst_destroy $buffer
    }
    set net [$block findNet balance_net_${index}_$k]
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
  }
}

# Drive each block's clock pin through a chain of buffers from the tap that
# best meets the mean arrival of the registers under the block, less its
# insertion delay
if { [llength $balanced] > 0 } {
  set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set register_pins [all_registers -clock [get_clocks $::env(BALANCED_CLOCK)] -clock_pins]
  set tap_cache [dict create]
  set balance_index 0
  foreach { iterm root_net } $balanced {
    sta::find_timing_cmd 1
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set insertion [insertion_delay $master_name]
    set box [$inst getBBox]
    set total 0.0
    set count 0
    foreach pin $register_pins {
      set register [sta::sta_to_db_inst [$pin instance]]
      if { [[$register getMaster] isBlock] } {
        continue
      }
      set x [lindex [$register getLocation] 0]
      set arrival [rise_arrival $pin max]
      if { $x >= [$box xMin] && $x <= [$box xMax] && $arrival ne "" } {
        set total [expr { $total + $arrival }]
        incr count
      }
    }
    if { $count == 0 } {
      utl::error FLW 776 "No registers under [$inst getName]."
    }
    set register_arrival [expr { $total / $count }]
    set target [expr { $register_arrival - $insertion }]

    if { ![dict exists $tap_cache [$root_net getName]] } {
      dict set tap_cache [$root_net getName] [tree_taps $root_net]
    }
    lassign [$iterm getAvgXY] - px py
    set taps [dict get $tap_cache [$root_net getName]]
    set tap [best_tap $taps $px $py $target $::env(BALANCE_MAX_UM)]
    if { $tap eq "" } {
      utl::error FLW 777 "No clock tree tap within $::env(BALANCE_MAX_UM) um of [$inst getName]."
    }
    build_chain $balance_index $tap $iterm
    utl::info FLW 783 "Clock tree: [$inst getName] first on a chain of [lindex $tap 2] from [[lindex $tap 0] getName]."

    # While the pin misses its target, lengthen or shorten the chain by the
    # miss over a buffer's delay, stop where the miss is under half a
    # buffer, and take another tap, with the goal moved by
    # the miss, only where the chain would leave its bounds. Keep the chain
    # that came closest. The estimate of the wire's delay alone left the pins
    # of the outer slices up to 89 ps late, and choosing the tap again at
    # each round swung between two taps 80 ps either side.
    set goal $target
    set errors [dict create]
    for { set round 0 } { $round <= $::env(BALANCE_ROUNDS) } { incr round } {
      estimate_parasitics -placement
      sta::find_timing_cmd 1
      set error [expr { [rise_arrival [sta_pin $iterm] max] - $target }]
      dict set errors $tap $error
      if { abs($error) <= $::env(BALANCE_TOLERANCE_PS) || $round == $::env(BALANCE_ROUNDS) } {
        break
      }
      lassign $tap tap_net tap_driver count
      lassign [[$tap_driver getInst] getLocation] bx by
      set distance [expr { (abs($bx - $px) + abs($by - $py)) / 1000.0 }]
      set least [expr { max(1, int(ceil($distance / $::env(BALANCE_SEGMENT_UM))) + 1) }]
      set trimmed [expr { $count - round($error / double($::env(BALANCE_BUFFER_PS))) }]
      if { $trimmed == $count } {
        break
      } elseif { $trimmed >= $least && $trimmed <= $::env(BALANCE_MAX_BUFFERS) } {
        set next [list $tap_net $tap_driver $trimmed]
      } else {
        set goal [expr { $goal - $error }]
        set next [best_tap $taps $px $py $goal $::env(BALANCE_MAX_UM)]
      }
      if { [dict exists $errors $next] } {
        break
      }
      utl::info FLW 782 "Clock tree: [$inst getName] pin [format %+.1f $error] ps from its target,\
  chain of [lindex $next 2] from [[lindex $next 0] getName]."
      set tap $next
      build_chain $balance_index $tap $iterm
    }
    set closest $tap
    dict for { candidate error } $errors {
      if { abs($error) < abs([dict get $errors $closest]) } {
        set closest $candidate
      }
    }
    if { $closest ne $tap } {
      set tap $closest
      build_chain $balance_index $tap $iterm
    }
    lassign $tap best - chain
    utl::info FLW 778 "Clock tree: [$inst getName]/[[$iterm getMTerm] getName] on [$best getName] through\
  $chain buffers, error [format %+.1f [dict get $errors $tap]] ps; registers under it at\
  [format %.1f $register_arrival] ps, insertion [format %.1f $insertion] ps, target [format %.1f $target] ps."
    incr balance_index
  }
  global_connect
  estimate_parasitics -placement

  # Report the balance at both corners
  sta::find_timing_cmd 1
  foreach { iterm root_net } $balanced {
    set pin [sta_pin $iterm]
    utl::info FLW 779 "Clock tree: [[$iterm getInst] getName] clock pin at [format %.1f [rise_arrival $pin max]] ps slow,\
  [format %.1f [rise_arrival $pin min]] ps fast."
  }
}

repair_clock_nets
detailed_placement
estimate_parasitics -placement
reports::stage cts_built

# Repair setup, then hold at the fast corner with a margin for flat timing
# A level may bound setup repair's rounds (CTS_SETUP_MAX_ITERATIONS)
set setup_rounds [expr { [info exists ::env(CTS_SETUP_MAX_ITERATIONS)] ? [list -max_iterations $::env(CTS_SETUP_MAX_ITERATIONS)] : {} }]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(TNS_END_PERCENT) \
  {*}$setup_rounds -verbose

# A level may repair hold on the platform's clock wire estimate in place of M5's
# The constraints are read again on that estimate, since the port budgets
# count from the registers' mean arrival: read on the M3 estimate, they kept
# a reference register 175 ps before the distributor's input registers on
# the platform's, and hold repair found 21,709 endpoints under its margin.
if { [info exists ::env(CTS_HOLD_PLATFORM_CLOCK_RC)] && $::env(CTS_HOLD_PLATFORM_CLOCK_RC) } {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  reports::stage cts_platform_rc
}
# Give each listed input port a buffer of its own, so that hold repair can
# delay the port's wire; on the port's own net hold repair left the scan
# inputs' first flops 145 ps short at the top
if { [info exists ::env(HOLD_INPUT_PORTS)] } {
  set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { ![string match $::env(HOLD_INPUT_PORTS) [$bterm getName]] || $net eq "NULL" } {
      continue
    }
    set loads [$net getITerms]
    if { [llength $loads] == 0 } {
      continue
    }
    set box [$bterm getBBox]
    set buffer [odb::dbInst_create $block $buffer_master hold_port_buffer_$port_buffers]
    $buffer setLocation [expr { max([$box xMin], [[$block getCoreArea] xMin]) }] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set buffered [odb::dbNet_create $block hold_port_net_$port_buffers]
    [$buffer findITerm Y] connect $buffered
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    incr port_buffers
  }
  global_connect
  estimate_parasitics -placement
  utl::info FLW 897 "Hold: $port_buffers input ports buffered ahead of repair."
}

# Repair hold with the port buffers free
# The output ports' buffers are kept from every repair, and hold repair
# stopped on a scan chain's last flop whose only load was such a buffer
# (RSZ-3009, no loads to buffer). They are freed for hold repair alone.
set kept_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] isDoNotTouch] } {
      lappend kept_buffers [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
}
# A level may raise the share of cells that hold repair may add (HOLD_MAX_BUFFER_PCT)
set hold_buffers [expr { [info exists ::env(HOLD_MAX_BUFFER_PCT)] ? [list -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)] : {} }]
if { [catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) {*}$hold_buffers -verbose } message] } {
  utl::warn FLW 898 "Hold repair stopped early: $message"
}
foreach inst $kept_buffers {
  $inst setDoNotTouch 1
}
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
level::check_supplies
estimate_parasitics -placement
reports::stage cts
report_clock_skew >> $::env(LEVEL_DIR)/reports/cts.rpt
report_clock_latency >> $::env(LEVEL_DIR)/reports/cts.rpt
write_db $::env(LEVEL_DIR)/cts.odb
