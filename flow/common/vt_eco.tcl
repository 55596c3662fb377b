# Threshold-voltage ECO on the routed database
#
# Every flavour of an ASAP7 cell has the same outline and pin shapes, so a
# cell swapped to another flavour needs no placement or routing change,
# only a new GDS. The stage swaps to SLVT the combinational cells on the
# data part of setup paths whose slack on the routed wires' parasitics is
# under VT_ECO_MARGIN_PS (5 by default), leaves the clock tree alone, and
# then reports hold and checks that no cell moved. Extraction drops the
# router's patches from the database in memory, so this stage writes the
# swaps as a script, which the final stage applies to the routed database.
#
# A re-route of the few nets that a buffer or a resized cell would change
# made the detailed router route the whole slice again (649,087
# violations at 30 % of its first pass), so this stage changes no
# geometry. It does not mend slew: the SLVT twin of the driver of the
# slice's 122-load net took its worst slew from 338.7 to 335.7 ps only.

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $::env(LEVEL_HOOKS)
# The routed database, or a later routed one (VT_ECO_SOURCE) whose own
# swaps are then named VT_ECO_NAME
read_db [expr { [info exists ::env(VT_ECO_SOURCE)] ? $::env(VT_ECO_SOURCE) : "$::env(LEVEL_DIR)/routed.odb" }]
set name [expr { [info exists ::env(VT_ECO_NAME)] ? $::env(VT_ECO_NAME) : "vt_eco" }]
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin [expr { [info exists ::env(VT_ECO_MARGIN_PS)] ? $::env(VT_ECO_MARGIN_PS) : 5 }]

# Parasitics of the routed wires, one model for both corners, as the final
# stage extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/${name}_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_DIR)/${name}_input.spef
}
reports::stage ${name}_input

set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

# The SLVT twin of a standard cell's master, or "" where it has none or
# is one already
proc slvt_twin { master_name } {
  if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> base] } {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}SL]
  if { $twin eq "NULL" } {
    return ""
  }
  return $twin
}

proc swap_to_slvt { inst } {
  set twin [slvt_twin [[$inst getMaster] getName]]
  if { $twin eq "" } {
    return 0
  }
  # replace_cell keeps the timing graph and the parasitics in step
  dict set ::vt_original [$inst getName] [[$inst getMaster] getName]
  replace_cell [$inst getName] [$twin getName]
  lappend ::vt_swaps [list [$inst getName] [$twin getName]]
  return 1
}

# Setup: the combinational cells between the launching register (or input
# port) and the endpoint of every path under the margin, worst first. A
# path's pins run from its endpoint back to its start, and past the
# launching register into its clock's tree, clock gates included, so the
# data part ends at the first output pin of a sequential cell.
proc data_pins { path_end } {
  set pins [[$path_end path] pins]
  if { [lindex $pins 0] ne [$path_end pin] } {
    utl::error FLW 886 "VT ECO: a path's pins do not start at its endpoint [get_full_name [$path_end pin]]."
  }
  set data {}
  foreach pin [lrange $pins 1 end] {
    if { [$pin is_top_level_port] } {
      break
    }
    if { [$pin is_driver] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isSequential] } {
      break
    }
    lappend data $pin
  }
  return $data
}

# A cell of the clock network keeps its flavour, whatever path it lies on
proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

set swapped 0
set ::vt_swaps {}
set ::vt_original [dict create]
for { set round 1 } { $round <= 20 } { incr round } {
  set path_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 4 \
    -slack_max [expr { $margin * 1e-12 }] -sort_by_slack]
  if { [llength $path_ends] == 0 } {
    break
  }
  set round_swaps 0
  foreach path_end $path_ends {
    foreach pin [data_pins $path_end] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if { [$master isBlock] || [$master isSequential] || [drives_clock $inst] } {
        continue
      }
      incr round_swaps [swap_to_slvt $inst]
    }
  }
  utl::info FLW 880 "VT ECO: round $round, [llength $path_ends] paths under $margin ps, $round_swaps cells to SLVT."
  incr swapped $round_swaps
  if { $round_swaps == 0 } {
    break
  }
}
utl::info FLW 881 "VT ECO: $swapped cells swapped to SLVT."

# No cell may move
set moved 0
foreach inst [$block getInsts] {
  if { [dict get $locations [$inst getName]] ne [$inst getLocation] } {
    incr moved
  }
}
if { $moved > 0 } {
  utl::error FLW 882 "VT ECO: $moved cells moved."
}
# Where hold is to be kept (VT_ECO_KEEP_HOLD), a swapped cell on the data
# part of a hold path under 0 ps goes back to its flavour
if { [info exists ::env(VT_ECO_KEEP_HOLD)] && $::env(VT_ECO_KEEP_HOLD) } {
  for { set round 1 } { $round <= 10 } { incr round } {
    set reverted {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 4 -slack_max 0] {
      foreach pin [data_pins $path_end] {
        set inst_name [get_full_name [$pin instance]]
        if { [dict exists $::vt_original $inst_name] } {
          replace_cell $inst_name [dict get $::vt_original $inst_name]
          dict unset ::vt_original $inst_name
          lappend reverted $inst_name
        }
      }
    }
    if { [llength $reverted] == 0 } {
      break
    }
    set kept {}
    foreach swap $::vt_swaps {
      if { [lindex $swap 0] ni $reverted } {
        lappend kept $swap
      }
    }
    set ::vt_swaps $kept
    utl::info FLW 887 "VT ECO: round $round, [llength $reverted] swaps undone for hold."
  }
}
reports::stage $name
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if { $hold < 0 } {
  utl::warn FLW 883 "VT ECO: hold slack [format %.1f $hold] ps after the swaps."
}
set out [open $::env(LEVEL_DIR)/${name}_swaps.tcl w]
puts $out "# Written by flow/common/vt_eco.tcl: [llength $::vt_swaps] cells swapped to SLVT"
foreach swap $::vt_swaps {
  lassign $swap inst master
  puts $out [list level::swap_master $inst $master]
}
close $out
