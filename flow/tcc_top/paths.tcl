# Boundary and long paths of the placed top

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/tcc_top/domains.tcl
read_db $::env(LEVEL_DIR)/placed.odb
source $flow_dir/common/constraints.tcl
set block [ord::get_db_block]
set slices [top::slices]
estimate_parasitics -placement

# Report the boundary paths of each slice: the counter transfer into its
# pins, the queue that the accept bit at the centre fans out to, and the
# record words through the clamps
set report $::env(LEVEL_DIR)/reports/place_paths.rpt
set channel [open $report w]
puts $channel "Boundary paths of each slice after placement, written by flow/tcc_top/paths.tcl"
close $channel
proc start_cells { pins } {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -to $pins -group_path_count 5000 \
    -endpoint_path_count 4] {
    set start [get_property $path_end startpoint]
    if { [get_property $start is_port] } {
      continue
    }
    dict set cells [get_full_name [get_cells -of_objects $start]] [get_cells -of_objects $start]
  }
  return [dict values $cells]
}

foreach slice $slices {
  set name [$slice getName]

  # Find the transfer registers that drive the slice's counter pins, and the
  # queue registers that feed them, as the startpoints of the paths into each.
  # The second set holds the queue entries, their pointers and the controls.
  set transfer [start_cells [get_pins $name/cin_*]]
  set transfer_inputs [get_pins -of_objects $transfer -filter "direction == input"]
  set transfer_names [lmap cell $transfer { get_full_name $cell }]
  set queue {}
  foreach cell [start_cells $transfer_inputs] {
    if { [get_full_name $cell] ni $transfer_names } {
      lappend queue $cell
    }
  }

  foreach { title options } [list \
    "counter transfer into $name" [list -to [get_pins $name/cin_*]] \
    "into the [llength $transfer] transfer registers of $name" [list -to $transfer] \
    "into the [llength $queue] registers that feed them" [list -to $queue] \
    "record words of $name through the clamps" [list -through [get_pins $name/rec_* -filter "direction == output"]]] {
    set channel [open $report a]
    puts $channel "\n== Worst path: $title"
    close $channel
    report_checks -path_delay max {*}$options -fields {fanout cap slew} -digits 1 >> $report
  }
}

# List the worst endpoints by register name, so the RTL can be fixed
set channel [open $::env(LEVEL_DIR)/reports/place_long_paths.rpt w]
puts $channel "Worst setup paths after placement, written by flow/tcc_top/paths.tcl"
puts $channel [format "%9s  %-70s %s" "slack ps" startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 \
  -sort_by_slack] {
  set slack [get_property $path_end slack]
  if { $slack >= 0 } {
    break
  }
  puts $channel [format "%9.1f  %-70s %s" $slack [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $channel
