# Clock gate groups and clock trunk

namespace eval tree {}

# Split sinks {iterm x y} in halves across their longer side until each
# group holds at most size sinks within diameter (um)
proc tree::split_groups { sinks size diameter } {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set span [ord::dbu_to_microns [expr { $dx + $dy }]]
  if { [llength $sinks] <= $size && $span <= $diameter } {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr { $dx >= $dy ? 1 : 2 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [tree::split_groups [lrange $sorted 0 [expr { $half - 1 }]] $size $diameter] \
    [tree::split_groups [lrange $sorted $half end] $size $diameter]]
}

# Give each group of a clock gate's registers a gate of its own, placed at
# the group's centre, so that every gated register hangs one gate below a
# leaf of the tree. Returns the gated nets that still need a tree: those
# that drive registers along with other loads.
proc tree::split_clock_gates { size diameter master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 890 "No master $master_name for the clock gates."
  }
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }

  set split 0
  set added 0
  set mixed {}
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [$iterm isClocked] && ![[[$iterm getInst] getMaster] isBlock] } {
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $iterm $x $y]
      } else {
        incr others
      }
    }
    if { [llength $sinks] == 0 } {
      continue
    }
    if { $others > 0 } {
      lappend mixed $net
      continue
    }

    $gate swapMaster $master
    set index 0
    foreach group [tree::split_groups $sinks $size $diameter] {
      set x 0
      set y 0
      foreach sink $group {
        set x [expr { $x + [lindex $sink 1] }]
        set y [expr { $y + [lindex $sink 2] }]
      }
      set x [expr { $x / [llength $group] }]
      set y [expr { $y / [llength $group] }]
      if { $index == 0 } {
        set target $gate
      } else {
        set target [odb::dbInst_create $block $master "[$gate getName]_group$index"]
        foreach iterm [$gate getITerms] {
          set pin_name [[$iterm getMTerm] getName]
          if { $pin_name ne "GCLK" && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
            [$target findITerm $pin_name] connect [$iterm getNet]
          }
        }
        set group_net [odb::dbNet_create $block "[$net getName]_group$index"]
        $group_net setSigType CLOCK
        [$target findITerm GCLK] connect $group_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $group_net
        }
        incr added
      }
      $target setLocation $x $y
      $target setPlacementStatus PLACED
      incr index
    }
    incr split
  }
  global_connect
  utl::info FLW 891 "Clock gates: $split gates of registers as $master_name, $added added for groups of\
at most $size registers within $diameter um; [llength $mixed] gated nets with other loads keep a tree."
  return $mixed
}

# Give the ungated registers of a clock net a second stage as the gated ones
# have: groups of at most size registers within diameter (um), each on a
# buffer of master_name at the group's centre. The tree builder takes a
# clock gate for a macro and builds the gates' tree apart from the
# registers' tree; in the top's eighth pass the two trees, balanced at the
# slow corner on the builder's estimate, drifted apart by about 80 ps at SS
# and 130 ps at FF once routed. With every register one cell below a leaf,
# gates and buffers are sinks of a single tree. Returns the buffers added.
proc tree::group_free_registers { net size diameter master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 897 "No master $master_name for the register groups."
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![$iterm isClocked] } {
      continue
    }
    set inst_master [[$iterm getInst] getMaster]
    if { [$inst_master isBlock] || [string match ICG* [$inst_master getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lappend sinks [list $iterm $x $y]
  }
  if { [llength $sinks] == 0 } {
    return 0
  }
  set index 0
  foreach group [tree::split_groups $sinks $size $diameter] {
    set x 0
    set y 0
    foreach sink $group {
      set x [expr { $x + [lindex $sink 1] }]
      set y [expr { $y + [lindex $sink 2] }]
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    set buffer [odb::dbInst_create $block $master "[$net getName]_register_group_buffer$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set group_net [odb::dbNet_create $block "[$net getName]_register_group$index"]
    $group_net setSigType CLOCK
    [$buffer findITerm Y] connect $group_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    incr index
  }
  global_connect
  utl::info FLW 898 "Clock gates: [llength $sinks] ungated registers of [$net getName] in $index groups of\
at most $size within $diameter um, each on a $master_name."
  return $index
}

# Mean rising arrival (ps, slow corner) of the registers of a clock that
# hang below a clock gate, and of those that don't
proc tree::register_arrivals { clock_name } {
  set gated_sum 0.0
  set gated 0
  set free_sum 0.0
  set free 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path eq "NULL" || $path eq "" } {
      continue
    }
    set arrival [expr { [$path arrival] * 1e12 }]
    set net [$iterm getNet]
    set under_gate 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set under_gate 1
      }
    }
    if { $under_gate } {
      set gated_sum [expr { $gated_sum + $arrival }]
      incr gated
    } else {
      set free_sum [expr { $free_sum + $arrival }]
      incr free
    }
  }
  if { $gated == 0 || $free == 0 } {
    return {}
  }
  return [list [expr { $gated_sum / $gated }] [expr { $free_sum / $free }]]
}

# Put count buffers between the driver of a net and its loads, beside the
# driver, or beside the first load where a port drives the net. Buffers and
# nets are named apart, since a netlist cannot hold a cell and a wire of one
# name.
proc tree::delay_net { net count master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set driver "NULL"
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "NULL" } {
    set driver [[lindex $loads 0] getInst]
  }
  lassign [$driver getLocation] x y
  set input_net $net
  for { set k 0 } { $k < $count } { incr k } {
    set buffer [odb::dbInst_create $block $master "[$net getName]_delay_buffer$k"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block "[$net getName]_delay$k"]
    $output_net setSigType CLOCK
    [$buffer findITerm Y] connect $output_net
    set input_net $output_net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  global_connect
}


# Leaves of a clock's tree: nets below root_net, through its buffers, that
# drive a sink (a register, a clock gate, a register group's buffer or a
# macro), each as {net driver sinks ancestors}, where ancestors are the
# leaves above it (a leaf may also drive a buffer of the tree, such as a
# long wire's), nearest first, and ancestors come before their descendants
proc tree::leaves_of { root_net } {
  set pending [list [list $root_net {}]]
  set seen {}
  set leaves {}
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net ancestors
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set sinks {}
    set driver "NULL"
    set below {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
        continue
      }
      # Buffers of the tree are followed; the registers' group buffers are sinks
      if { [string match BUF* [[$inst getMaster] getName]] && ![string match *_register_group_buffer* [$inst getName]] } {
        set out [$inst findITerm Y]
        if { [$out getNet] ne "NULL" } {
          lappend below [$out getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
    set is_leaf [expr { [llength $sinks] > 0 && $driver ne "NULL" && [$driver findITerm A] ne "NULL" }]
    if { $is_leaf } {
      lappend leaves [list $net $driver $sinks $ancestors]
    }
    foreach next $below {
      lappend pending [list $next [expr { $is_leaf ? [concat [list [$net getName]] $ancestors] : $ancestors }]]
    }
  }
  return $leaves
}

# Mean rising arrival (ps, slow corner) at a leaf's sink pins
proc tree::leaf_arrival { sinks } {
  set sum 0.0
  set count 0
  foreach iterm $sinks {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet [string map {"\\" ""} $name]]
    if { $pin eq "" } {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path eq "NULL" || $path eq "" } {
      continue
    }
    set sum [expr { $sum + [$path arrival] * 1e12 }]
    incr count
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $sum / $count }]
}

# Pad the early leaves of a clock's tree up to its latest one. The tree
# builder's leaves at the strip's ends span up to 171 um, and their sinks
# clocked up to 120 ps after those of compact leaves at the slow corner
# (96 ps at the fast), which broke port skew and gave thousands of hold
# repairs. Each early leaf takes a chain of buffers ahead of its driver,
# counted from step_ps a buffer and measured again over rounds. The target
# is the latest leaf of the first round, and a leaf's padding is bounded by
# the deficit of every leaf below it, since it delays them too; a leaf is
# padded only in a round in which no leaf above it is. A wire-bound late
# leaf speeds up less at the fast corner than a padded one, so part of the
# spread returns there.
proc tree::pad_leaves { root_net master_name step_ps rounds } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 901 "No master $master_name for the leaf padding."
  }
  set added 0
  set chains [dict create]
  set target ""
  for { set round 0 } { $round < $rounds } { incr round } {
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set leaves {}
    set deficit [dict create]
    set values {}
    foreach leaf [tree::leaves_of $root_net] {
      lassign $leaf net driver sinks ancestors
      set arrival [tree::leaf_arrival $sinks]
      if { $arrival ne "" } {
        lappend leaves $leaf
        dict set deficit [$net getName] $arrival
        lappend values $arrival
      }
    }
    if { [llength $values] == 0 } {
      break
    }
    set values [lsort -real $values]
    if { $target eq "" } {
      set target [lindex $values end]
    }
    set count [llength $values]
    utl::info FLW 902 [format "Clock tree: %d leaves, round %d: mean arrival %.1f to %.1f ps, median %.1f ps\
(slow), target %.1f ps." $count $round [lindex $values 0] [lindex $values end] \
      [lindex $values [expr { $count / 2 }]] $target]
    dict for { name arrival } $deficit {
      dict set deficit $name [expr { $target - $arrival }]
    }
    # A leaf's room: its own deficit and that of every leaf below it
    set room $deficit
    foreach leaf $leaves {
      lassign $leaf net driver sinks ancestors
      set own [dict get $deficit [$net getName]]
      foreach ancestor $ancestors {
        if { [dict exists $room $ancestor] && [dict get $room $ancestor] > $own } {
          dict set room $ancestor $own
        }
      }
    }
    set padded_now {}
    set padded 0
    foreach leaf $leaves {
      lassign $leaf net driver sinks ancestors
      set blocked 0
      foreach ancestor $ancestors {
        if { [dict exists $padded_now $ancestor] } {
          set blocked 1
        }
      }
      if { $blocked } {
        continue
      }
      # Short of the target in every round but the last, which rounds
      set ratio [expr { [dict get $room [$net getName]] / double($step_ps) }]
      set more [expr { $round < $rounds - 1 ? int(floor($ratio)) : int(round($ratio)) }]
      if { $more < 1 } {
        continue
      }
      set pin [$driver findITerm A]
      set input_net [$pin getNet]
      lassign [$driver getLocation] x y
      set base [$driver getName]
      set first [expr { [dict exists $chains $base] ? [dict get $chains $base] : 0 }]
      for { set k $first } { $k < $first + $more } { incr k } {
        set buffer [odb::dbInst_create $block $master "${base}_pad_buffer$k"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        set output_net [odb::dbNet_create $block "${base}_pad$k"]
        $output_net setSigType CLOCK
        [$buffer findITerm Y] connect $output_net
        set input_net $output_net
      }
      $pin disconnect
      $pin connect $input_net
      dict set chains $base [expr { $first + $more }]
      dict set padded_now [$net getName] 1
      incr added $more
      incr padded
    }
    global_connect
    if { $padded == 0 } {
      break
    }
    # Measure the step on the chains' buffers
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set sum 0.0
    set measured 0
    foreach base [lrange [dict keys $chains] 0 49] {
      set a [get_pins -quiet [string map {"\\" ""} "${base}_pad_buffer0/A"]]
      set y [get_pins -quiet [string map {"\\" ""} "${base}_pad_buffer0/Y"]]
      if { $a eq "" || $y eq "" } {
        continue
      }
      set pa [sta::vertex_worst_arrival_path_rf [lindex [$a vertices] 0] rise max]
      set py [sta::vertex_worst_arrival_path_rf [lindex [$y vertices] 0] rise max]
      if { $pa eq "NULL" || $py eq "NULL" || $pa eq "" || $py eq "" } {
        continue
      }
      set sum [expr { $sum + ([$py arrival] - [$pa arrival]) * 1e12 }]
      incr measured
    }
    if { $measured > 0 } {
      set step_ps [expr { $sum / $measured }]
      utl::info FLW 904 [format "Clock tree: a pad buffer delays %.1f ps (slow), over %d buffers." $step_ps $measured]
    }
  }
  utl::info FLW 903 "Clock tree: $added buffers of $master_name pad the early leaves of [$root_net getName]."
  return $added
}
