# Clock balance on the routed wires
#
# The tree builder sizes its delay pads on the tree's M5 estimate. On the
# routed wires some leaves come out tens of ps from the rest (the eleventh
# top pass: leaves from -69 to +70 ps about the mean of the registers'
# arrivals at SS, where leaves around the FIFO macros run long detours on
# M3 and M4). Those leaves give the hold misses between registers of one
# FIFO and the port registers outside the port skew limit.
#
# These procedures move a leaf's registers towards the mean by taking pad
# buffers out of the chain ahead of a late leaf or of its parent buffer, and
# by putting BUFx2 pads ahead of an early leaf. They are timed on the
# parasitics that the caller read, and they only edit the netlist: the
# caller legalizes the new cells and routes the nets that changed.
# Branches that clock a slice are left alone, since the tree matched the
# slices' clock pins to their own targets.

namespace eval clock_balance {
  variable pad_master BUFx2_ASAP7_75t_L
  variable log {}
}

# The clock input and output of a tree cell
proc clock_balance::input_iterm { inst } {
  if { $inst eq "NULL" } {
    return NULL
  }
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

proc clock_balance::output_iterm { inst } {
  if { $inst eq "NULL" } {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clock_balance::driver_inst { net } {
  if { $net eq "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The leaf buffer above a register's clock pin, through gates and group buffers
proc clock_balance::leaf_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    set inst [clock_balance::driver_inst $net]
    if { $inst eq "NULL" } {
      return ""
    }
    set name [$inst getName]
    if { [string match clkbuf_leaf_* $name] && ![string match *_pad_buffer* $name] } {
      return $name
    }
    set input [clock_balance::input_iterm $inst]
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The pads ahead of a tree buffer, in chain order (the last drives it)
proc clock_balance::pads { name } {
  set block [ord::get_db_block]
  set pads {}
  for { set index 0 } { [$block findInst ${name}_pad_buffer$index] ne "NULL" } { incr index } {
    lappend pads ${name}_pad_buffer$index
  }
  foreach inst [$block getInsts] {
    if { [string match ${name}_eco_pad* [$inst getName]] } {
      lappend pads [$inst getName]
    }
  }
  # Keep only those still in the chain, walking up from the buffer
  set chain {}
  set inst [$block findInst $name]
  while { $inst ne "NULL" } {
    set input [clock_balance::input_iterm $inst]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      break
    }
    set driver [clock_balance::driver_inst [$input getNet]]
    if { $driver eq "NULL" || [$driver getName] ni $pads } {
      break
    }
    set chain [linsert $chain 0 [$driver getName]]
    set inst $driver
  }
  return $chain
}

# The cell that drives a tree cell's clock input
proc clock_balance::parent_of { name } {
  set input [clock_balance::input_iterm [[ord::get_db_block] findInst $name]]
  if { $input eq "NULL" } {
    return NULL
  }
  return [clock_balance::driver_inst [$input getNet]]
}

# Late arrival of a pin in ps (the SDC's unit), the worst over the loaded corners
proc clock_balance::arrival { pin_name } {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if { $value eq "" || $value eq "INF" || $value eq "-INF" } {
    return ""
  }
  return $value
}

# Each leaf's mean register arrival, the mean over every register, and the
# leaves that clock a slice or a macro somewhere below (left alone)
proc clock_balance::measure { } {
  set block [ord::get_db_block]
  set per_leaf [dict create]
  set all {}
  set fixed [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_iterm NULL
    if { [$master isBlock] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal] } {
          set leaf [clock_balance::leaf_of $iterm]
          if { $leaf ne "" } {
            dict set fixed $leaf [$inst getName]
          }
        }
      }
      continue
    }
    set master_name [$master getName]
    if { ![string match DFF* $master_name] && ![string match SDF* $master_name] } {
      continue
    }
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set value [clock_balance::arrival [$inst getName]/CLK]
    # Registers of the register clock arrive within a few tens of ps
    if { $value eq "" || $value < 200.0 } {
      continue
    }
    lappend all $value
    set leaf [clock_balance::leaf_of $iterm]
    if { $leaf ne "" } {
      dict lappend per_leaf $leaf $value
    }
  }
  set mean [expr { [::tcl::mathop::+ {*}$all] / double([llength $all]) }]
  set leaves [dict create]
  dict for {leaf values} $per_leaf {
    set leaf_mean [expr { [::tcl::mathop::+ {*}$values] / double([llength $values]) }]
    dict set leaves $leaf [list [expr { $leaf_mean - $mean }] [llength $values]]
  }
  return [list $mean $leaves $fixed]
}

# Cell delay of a pad at the slow corner (input to output, with its input wire)
proc clock_balance::pad_delay { name } {
  set inst [[ord::get_db_block] findInst $name]
  set input [clock_balance::input_iterm $inst]
  set driver [clock_balance::driver_inst [$input getNet]]
  set from [clock_balance::arrival [$driver getName]/[[[clock_balance::output_iterm $driver] getMTerm] getName]]
  set to [clock_balance::arrival $name/Y]
  return [expr { $to - $from }]
}

# Take the last pad out of the chain ahead of a buffer
proc clock_balance::remove_last_pad { name } {
  set block [ord::get_db_block]
  set pad [$block findInst [lindex [clock_balance::pads $name] end]]
  set pad_input [clock_balance::input_iterm $pad]
  set pad_output [clock_balance::output_iterm $pad]
  set upstream [$pad_input getNet]
  set downstream [$pad_output getNet]
  set loads {}
  foreach iterm [$downstream getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set upstream_name [$upstream getName]
  set downstream_name [$downstream getName]
  set pad_name [$pad getName]
  foreach load $loads {
    disconnect_pin $downstream_name $load
  }
  disconnect_pin $upstream_name $pad_name/A
  disconnect_pin $downstream_name $pad_name/Y
  delete_instance $pad_name
  delete_net $downstream_name
  foreach load $loads {
    connect_pin $upstream_name $load
  }
  return $upstream_name
}

# Put a pad ahead of a buffer, beside it
proc clock_balance::add_pad { name index } {
  variable pad_master
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [clock_balance::input_iterm $inst]
  set net_name [[$input getNet] getName]
  lassign [$inst getLocation] x y
  set pad_name ${name}_eco_pad$index
  insert_buffer -buffer_cell [lindex [get_lib_cells */$pad_master] 0] -net [get_nets $net_name] \
    -load_pins [get_pins $name/[[$input getMTerm] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $pad_name -net_name ${pad_name}_net
  return $pad_name
}

# Move a leaf's loads other than slices and macros onto a buffer of the
# leaf's own master, beside the leaf, so that pads can go ahead of them alone
proc clock_balance::split { leaf } {
  set block [ord::get_db_block]
  set inst [$block findInst $leaf]
  set net [[clock_balance::output_iterm $inst] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if { [llength $loads] == 0 } {
    return ""
  }
  lassign [$inst getLocation] x y
  set name ${leaf}_eco_split
  insert_buffer -buffer_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] \
    -net [get_nets [$net getName]] -load_pins [get_pins $loads] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
  # The buffer's name as made (the command may add to the name given)
  set first [lindex $loads 0]
  set iterm [[$block findInst [file dirname $first]] findITerm [file tail $first]]
  return [[clock_balance::driver_inst [$iterm getNet]] getName]
}

# Greedy count of pads to take out of a chain so that the residual deviation is least
proc clock_balance::trim { name deviation } {
  variable log
  set removed 0.0
  set count 0
  while { 1 } {
    set chain [clock_balance::pads $name]
    if { [llength $chain] == 0 } {
      break
    }
    set delay [clock_balance::pad_delay [lindex $chain end]]
    if { abs($deviation - $removed - $delay) >= abs($deviation - $removed) } {
      break
    }
    clock_balance::remove_last_pad $name
    set removed [expr { $removed + $delay }]
    incr count
  }
  if { $count > 0 } {
    lappend log [format "%s: %+.1f ps, %d pads out (%.1f ps)" $name $deviation $count $removed]
  }
  return $count
}

proc clock_balance::pad { name deviation pad_delay } {
  variable log
  set count [expr { int(round(-$deviation / $pad_delay)) }]
  set existing [llength [clock_balance::pads $name]]
  for { set index 0 } { $index < $count } { incr index } {
    clock_balance::add_pad $name [expr { $existing + $index }]
  }
  if { $count > 0 } {
    lappend log [format "%s: %+.1f ps, %d pads in" $name $deviation $count]
  }
  return $count
}

# Balance the leaves: first the parents whose leaves are late as a whole,
# then each leaf. Deviations are in ps at the slow corner.
proc clock_balance::run { late_threshold early_threshold pad_delay } {
  variable log
  set log {}
  set block [ord::get_db_block]
  lassign [clock_balance::measure] mean leaves fixed
  utl::info FLW 930 [format "Clock balance: %d leaves, register mean %.1f ps, %d leaves above a slice or macro left alone." \
    [dict size $leaves] $mean [dict size $fixed]]

  # Parents: the buffer that drives each leaf's chain
  set children [dict create]
  dict for {leaf entry} $leaves {
    set chain [clock_balance::pads $leaf]
    set head [expr { [llength $chain] ? [lindex $chain 0] : $leaf }]
    set parent [clock_balance::parent_of $head]
    if { $parent ne "NULL" } {
      dict lappend children [$parent getName] [lindex $entry 0]
    }
  }
  set parents_fixed [dict create]
  dict for {leaf slice} $fixed {
    set chain [clock_balance::pads $leaf]
    set head [expr { [llength $chain] ? [lindex $chain 0] : $leaf }]
    set parent [clock_balance::parent_of $head]
    if { $parent ne "NULL" } {
      dict set parents_fixed [$parent getName] 1
    }
  }
  dict for {parent deviations} $children {
    if { [dict exists $parents_fixed $parent] || [llength $deviations] < 2 } {
      continue
    }
    set sorted [lsort -real $deviations]
    set median [lindex $sorted [expr { [llength $sorted] / 2 }]]
    if { $median > $late_threshold } {
      clock_balance::trim $parent $median
    }
  }

  # Leaves, on the timing after the parents' changes
  lassign [clock_balance::measure] mean leaves fixed
  dict for {leaf entry} $leaves {
    set deviation [lindex $entry 0]
    if { [dict exists $fixed $leaf] } {
      # A leaf that also clocks a slice or macro: its registers go onto a
      # buffer of their own, the first of the pads, when they are early
      if { $deviation < -$early_threshold && [expr { round(-$deviation / $pad_delay) }] > 0 } {
        set split [clock_balance::split $leaf]
        if { $split ne "" } {
          set count [expr { round(-$deviation / $pad_delay) - 1 }]
          for { set index 0 } { $index < $count } { incr index } {
            clock_balance::add_pad $split $index
          }
          lappend log [format "%s: %+.1f ps, registers split off (%s), %d pads in" $leaf $deviation [dict get $fixed $leaf] $count]
        }
      }
      continue
    }
    if { $deviation > $late_threshold } {
      clock_balance::trim $leaf $deviation
    } elseif { $deviation < -$early_threshold } {
      clock_balance::pad $leaf $deviation $pad_delay
    }
  }
  foreach line $log {
    utl::info FLW 931 "Clock balance: $line"
  }

  # The leaves' spread after the changes
  lassign [clock_balance::measure] mean leaves fixed
  set deviations {}
  dict for {leaf entry} $leaves {
    lappend deviations [lindex $entry 0]
  }
  set deviations [lsort -real $deviations]
  utl::info FLW 932 [format "Clock balance: %d changes; leaf means now %+.1f to %+.1f ps about %.1f ps." \
    [llength $log] [lindex $deviations 0] [lindex $deviations end] $mean]]
  return [llength $log]
}
