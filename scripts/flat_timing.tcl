# Flat timing of the top with its slices

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set slice_master tcc_slice
file mkdir $report_dir
puts "flat timing: mode $mode, corner $corner, reports in $report_dir"

set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Count the warnings that a step printed, from its own log
proc warnings_in { log_file } {
  set found {}
  set stream [open $log_file r]
  foreach line [split [read $stream] \n] {
    if { [string match -nocase "*warning*" $line] } {
      lappend found $line
    }
  }
  close $stream
  return $found
}

# Stop before reading anything when an input is missing
set inputs [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $::env(FLAT_LIB_VARS)]
foreach path $inputs {
  if { ![file readable $path] || [file size $path] == 0 } {
    fail "missing or empty input $path"
  }
}
if { [llength $failures] > 0 } {
  exit 1
}

# Read the cell libraries of the corner and the macros' typical views
source $::env(FLAT_LIB_VARS)
set cell_libs [expr { $corner eq "slow" ? $::env(WC_NLDM_LIB_FILES) : $::env(BC_NLDM_LIB_FILES) }]
set macro_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat $cell_libs $macro_dir/fakeram_256x64.lib $macro_dir/fakeregfile_64x64.lib] {
  read_liberty $lib
}

# Link the top over the slice's netlist, never its Liberty view
log_begin $report_dir/link.log
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
set linked [catch { link_design tcc_top } message]
log_end
if { $linked != 0 } {
  fail "link_design tcc_top stops with: $message"
  exit 1
}

# Check that every slice copy is its netlist and that every leaf cell has a
# timing view. A black box without connections is a physical cell (tap,
# filler) and carries no timing.
set slices {}
set physical_only 0
set unresolved {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell ref_name] eq $slice_master } {
    lappend slices [get_full_name $cell]
    if { ![get_property $cell is_hierarchical] } {
      lappend unresolved "[get_full_name $cell] ($slice_master not linked to its netlist)"
    }
    continue
  }
  if { [get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL" } {
    continue
  }
  set connected 0
  foreach pin [get_pins -of_objects $cell] {
    if { [$pin net] ne "NULL" } {
      incr connected
    }
  }
  if { $connected > 0 } {
    lappend unresolved "[get_full_name $cell] ([get_property $cell ref_name])"
  } else {
    incr physical_only
  }
}
set link_report [open $report_dir/link.rpt w]
puts $link_report "slice instances: [llength $slices] ([join $slices { }])"
puts $link_report "unconnected physical cells without timing view: $physical_only"
puts $link_report "unresolved instances: [llength $unresolved]"
foreach name $unresolved {
  puts $link_report "  $name"
}
close $link_report
puts "link: [llength $slices] slices, $physical_only physical cells, [llength $unresolved] unresolved"
if { [llength $slices] == 0 } {
  fail "no instance of $slice_master in the top netlist"
}
if { [llength $unresolved] > 0 } {
  fail "[llength $unresolved] instances without a timing view, first [lindex $unresolved 0]"
}

# Read the top's parasitics and the slice's under each copy
proc read_parasitics {} {
  global slices
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}
log_begin $report_dir/spef.log
read_parasitics
log_end
set spef_warnings [warnings_in $report_dir/spef.log]
if { [llength $spef_warnings] > 0 } {
  fail "[llength $spef_warnings] warnings while reading parasitics, first [lindex $spef_warnings 0]"
}

# Source the mode's constraints with the tree built, and keep every warning.
# A warning here means a command that names an object which the flat
# netlist lacks, so the constraint is lost.
set ::clock_tree_built 1
log_begin $report_dir/sdc.log
if { [catch { source $::env(FLAT_SDC) } message] } {
  log_end
  fail "constraints $::env(FLAT_SDC) stop with: $message"
  exit 1
}
log_end
set sdc_warnings [warnings_in $report_dir/sdc.log]
set sdc_report [open $report_dir/sdc_warnings.rpt w]
puts $sdc_report "warnings while sourcing $::env(FLAT_SDC): [llength $sdc_warnings]"
foreach line $sdc_warnings {
  puts $sdc_report "  $line"
}
close $sdc_report
if { [llength $sdc_warnings] > 0 } {
  fail "[llength $sdc_warnings] warnings from the constraints, first [lindex $sdc_warnings 0]"
}
set_propagated_clock [all_clocks]

# Widen the counter RAMs' derate to 10 %, as the slice's own constraints do,
# because the top's constraints never name them
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Read the parasitics again, because OpenSTA keeps the old reduction for a
# load that was set after timing had been updated
read_parasitics

# Check the annotation. A driver without parasitics is accepted only where
# it drives no load (an unread input port or a dangling output).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_report [open $report_dir/annotation.rpt w]
puts $annotation_report $annotation
set section ""
set dangling 0
set loaded {}
set partial 0
foreach line [split $annotation \n] {
  if { [regexp {Found (\d+) partially unannotated} $line -> count] } {
    set section partial
    set partial $count
    continue
  }
  if { [regexp {Found (\d+) unannotated} $line] } {
    set section none
    continue
  }
  set name [string trim $line]
  if { $section ne "none" || $name eq "" } {
    continue
  }
  set pin [sta::find_pin $name]
  set net [expr { $pin eq "NULL" ? "NULL" : [$pin net] }]
  if { $pin ne "NULL" && $net eq "NULL" && [$pin term] ne "NULL" } {
    set net [[$pin term] net]
  }
  set loads 0
  if { $net ne "NULL" } {
    set connected [$net connected_pin_iterator]
    while { [$connected has_next] } {
      set other [$connected next]
      if { [$other is_load] && ([$other is_leaf] || [$other is_top_level_port]) } {
        incr loads
      }
    }
    $connected finish
  }
  if { $pin ne "NULL" && $loads == 0 } {
    incr dangling
  } else {
    lappend loaded $name
  }
}
puts $annotation_report "accepted (no load): $dangling, unannotated with loads: [llength $loaded],\
  partially annotated: $partial"
close $annotation_report
puts "parasitics: $dangling unannotated drivers without load, [llength $loaded] with load, $partial partial"
if { [llength $loaded] > 0 || $partial > 0 } {
  fail "parasitics incomplete: [llength $loaded] drivers with loads unannotated [lrange $loaded 0 2],\
    $partial partially annotated"
}

# Read setup and hold at every corner. A view of a block serves both checks
# with one arc a corner, so the top's own timing can be optimistic where
# the view's arc does not bound the path; here every path is the netlist's.
# Only paths from register to register are judged: a port's budget counts
# from the mean clock arrival at the registers (the SDC's at_mean_arrival),
# which here takes in the slices' own registers and lies about 45 ps
# earlier at fast than at the top that signoff times, so a port path here
# is not the one that signoff judges. Port paths are reported all the same.
proc is_port { object } {
  return [expr { [llength [get_ports -quiet [get_full_name $object]]] > 0 }]
}
set path_limit 5000
set results {}
foreach side {max min} {
  set check [expr { $side eq "max" ? "setup" : "hold" }]
  set worst_all [sta::worst_slack -$side]
  set total_all [sta::total_negative_slack -$side]
  set violating_all [sta::endpoint_violation_count $side]
  # The worst path to each endpoint, worst first; those that start and end
  # at a register, not at a port, are judged
  set ends [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
  # Names and slacks are copied out at once: the next find_timing_paths
  # frees these path ends
  set internal {}
  set worst ""
  foreach end $ends {
    if { [is_port [get_property $end startpoint]] || [is_port [get_property $end endpoint]] } {
      continue
    }
    set slack [get_property $end slack]
    if { $worst eq "" } {
      set worst $slack
    }
    if { $slack < 0.0 } {
      lappend internal [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  set last_slack [expr { [llength $ends] > 0 ? [get_property [lindex $ends end] slack] : 0.0 }]
  set ends_count [llength $ends]
  if { $worst eq "" } {
    fail "$check at $corner: no path from register to register among the $path_limit worst"
    set worst 0.0
  }
  if { $last_slack < 0.0 && $ends_count >= $path_limit } {
    fail "$check at $corner: more than $path_limit violating endpoints, the count is a lower bound"
  }
  set total 0.0
  foreach entry $internal {
    set total [expr { $total + [lindex $entry 0] }]
  }
  lappend results [list $check $worst $total [llength $internal] $worst_all $total_all $violating_all]

  # The ten worst paths, every violating endpoint, up to 1000 a group, and
  # the violating register-to-register endpoints
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  sta::redirect_file_begin $report_dir/paths_$check.rpt
  sta::report_path_ends [lrange $ends 0 9]
  sta::redirect_file_end

  sta::redirect_file_begin $report_dir/endpoints_$check.rpt
  report_checks -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack \
    -slack_max 0.0 -format end
  sta::redirect_file_end

  set channel [open $report_dir/internal_$check.rpt w]
  puts $channel "register-to-register endpoints under 0 ps ($check at $corner): [llength $internal]"
  foreach entry $internal {
    puts $channel [format "%9.2f  %s -> %s" {*}$entry]
  }
  close $channel
}

# Count the unconstrained endpoints
log_begin $report_dir/check_setup.rpt
check_setup -verbose -unconstrained_endpoints
log_end
set unconstrained 0
foreach line [warnings_in $report_dir/check_setup.rpt] {
  regexp {There are (\d+) unconstrained endpoints} $line -> unconstrained
}

# Print a summary line for each check, and fail on any negative slack
set lines {}
foreach result $results {
  lassign $result check worst total violating worst_all total_all violating_all
  if { $worst < 0.0 } {
    fail [format "%s at %s: register to register worst slack %.1f ps, %d endpoints violating" $check $corner $worst $violating]
  }
  lappend lines [format "flat %-10s %-4s %-5s worst %9.1f ps  TNS %11.1f ps  violating %6d  (with ports: %.1f ps, %d)  unconstrained %6d  slices %d  sdc warnings %d  unannotated without load %d" \
    $mode $corner $check $worst $total $violating $worst_all $violating_all $unconstrained [llength $slices] [llength $sdc_warnings] $dangling]
}
set summary_file [open $report_dir/summary.txt w]
foreach line $lines {
  puts $summary_file $line
}
foreach message $failures {
  puts $summary_file "FAIL $message"
}
close $summary_file
puts [join $lines "\n"]
if { [llength $failures] > 0 } {
  exit 1
}
