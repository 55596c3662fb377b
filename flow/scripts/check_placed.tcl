# Constraint, macro and supply checks on a placed level

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/supply.tcl

set passed 0
set failed 0
proc result { name ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts [format "check %-26s PASS  %s" $name $detail]
  } else {
    incr failed
    puts [format "check %-26s FAIL  %s" $name $detail]
  }
}

set database $::env(LEVEL_DIR)/placed.odb
if { [info exists ::env(CHECK_DATABASE)] } {
  set database $::env(CHECK_DATABASE)
}
read_db $database
set block [ord::get_db_block]
puts "Checking $database against $::env(FLOW_SDC)"

# Read the constraints and catch every object that they name and miss
utl::redirectStringBegin
set sdc_error [catch { read_sdc $::env(FLOW_SDC) } sdc_message]
set sdc_log [utl::redirectStringEnd]
set misses [regexp -all -line {^.*(WARNING|ERROR) STA-.*$} $sdc_log]
if { $sdc_error } {
  result constraints_match 0 "read_sdc stopped: $sdc_message"
} else {
  result constraints_match [expr { $misses == 0 }] "$misses warnings while reading the SDC"
}
puts -nonewline $sdc_log
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Every endpoint constrained, every register clocked
utl::redirectStringBegin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock \
  -no_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
set setup_lines [llength [regexp -all -inline -line {^.*\S.*$} $setup_log]]
result constrained_endpoints [expr { $setup_lines == 0 }] \
  [expr { $setup_lines == 0 ? "check_setup reports nothing" : "check_setup reports $setup_lines lines" }]
puts -nonewline $setup_log

# Every output port, and every input port that drives a load, on a timed path
# check_setup passes a port that has lost its delay, so each port is traced here.
set untimed {}
foreach port [all_outputs] {
  if { [llength [find_timing_paths -to $port -path_delay min_max]] == 0 } {
    lappend untimed [get_full_name $port]
  }
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [[ord::get_db_block] findNet $name]
  if { $name in $clock_sources || $net eq "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  if { [llength [find_timing_paths -from $port -path_delay min_max]] == 0 } {
    lappend untimed $name
  }
}
result constrained_ports [expr { [llength $untimed] == 0 }] \
  "[llength $untimed] ports on no timed path [lrange $untimed 0 5]"

# Legal placement
set placement_error [catch { check_placement -verbose } placement_message]
result check_placement [expr { !$placement_error }] \
  [expr { $placement_error ? $placement_message : "no violation" }]

# Macros inside the core, on the manufacturing grid, without overlap
set core [$block getCoreArea]
set grid [expr { [[ord::get_db_tech] getManufacturingGrid] }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set outside {}
set off_grid {}
set unplaced {}
foreach macro $macros {
  set box [$macro getBBox]
  if { ![$macro isPlaced] } {
    lappend unplaced [$macro getName]
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend outside [$macro getName]
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend off_grid [$macro getName]
  }
}
set overlaps {}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
      && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
result macros_placed [expr { [llength $unplaced] == 0 }] "[llength $macros] macros, [llength $unplaced] unplaced"
result macros_inside_core [expr { [llength $outside] == 0 }] "[llength $outside] outside: $outside"
result macros_on_grid [expr { [llength $off_grid] == 0 }] "[llength $off_grid] off the grid: $off_grid"
result macros_no_overlap [expr { [llength $overlaps] == 0 }] "[llength $overlaps] overlapping pairs: $overlaps"

# Every supply pin on its net, and each net's grid connected
set supply_error [catch { supply::check_connections $::env(SUPPLY_NETS) } supply_message]
result supply_pins [expr { !$supply_error }] \
  [expr { $supply_error ? "pins not connected, listed by FLW-0741" : "$supply_message supply pins, all connected" }]
foreach net $::env(SUPPLY_NETS) {
  set grid_error [catch { check_power_grid -net $net } grid_message]
  result grid_$net [expr { !$grid_error }] [expr { $grid_error ? $grid_message : "connected" }]
}

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
