# Stage reports

namespace eval reports {}

# Write the timing and area report of a stage to reports/STAGE.rpt and
# print its summary line. Slack is in ps, area in um2.
proc reports::stage { stage } {
  set block [ord::get_db_block]
  set report_dir $::env(LEVEL_DIR)/reports
  file mkdir $report_dir
  set report $report_dir/$stage.rpt

  # Summary figures
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set wns [expr { min($setup, 0.0) }]
  lassign [reports::area] cell_area macro_area core_area cells slvt
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

  set summary [format "%s: setup slack %.1f ps, tns %.1f ps, hold slack %.1f ps, cells %d,\
cell area %.1f um2, utilization %.1f%%, slvt %.1f%%" \
    $stage $setup $tns $hold $cells $cell_area $utilization [expr { 100.0 * $slvt / $cells }]]
  utl::info FLW 750 $summary

  # Timing, checks and the worst paths into the stage report
  set channel [open $report w]
  puts $channel "Report of stage $stage, written by flow/common/reports.tcl\n"
  puts $channel $summary
  close $channel
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_design_area >> $report
  set channel [open $report a]
  puts $channel [reports::register_paths 60]
  close $channel

  # Figures for runs/runs.csv
  set channel [open $report_dir/$stage.figures w]
  puts $channel [format "wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f area_um2=%.1f utilization_pct=%.1f cells=%d" \
    $wns $tns $hold [expr { $cell_area + $macro_area }] $utilization $cells]
  close $channel
}

# Cell area, macro area, core area (um2), cell count and SLVT count.
# Taps count into the area, as utilization counts them, but not as cells.
proc reports::area { } {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    set cell_area [expr { $cell_area + $area }]
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
  return [list $cell_area $macro_area $core_area $cells $slvt]
}

# Summarize the setup paths within slack_limit ps by start and end register,
# with bit indices folded, to show which RTL paths are long
proc reports::register_paths { slack_limit } {
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $slack_limit]
  set groups [dict create]
  foreach path $paths {
    set from [reports::register_name [get_full_name [get_property $path startpoint]]]
    set to [reports::register_name [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    set depth [expr { [llength [get_property $path points]] / 2 }]
    set key "$from -> $to"
    if { [dict exists $groups $key] } {
      lassign [dict get $groups $key] count worst deepest
      dict set groups $key [list [incr count] [expr { min($worst, $slack) }] [expr { max($deepest, $depth) }]]
    } else {
      dict set groups $key [list 1 $slack $depth]
    }
  }
  set rows {}
  dict for { key figures } $groups {
    lassign $figures count worst deepest
    lappend rows [list $worst $count $deepest $key]
  }
  set lines [list "\nSetup paths within $slack_limit ps, by register (bits folded)" \
    [format "%9s %6s %6s  %s" slack_ps ends depth "start -> end"]]
  foreach row [lrange [lsort -real -index 0 $rows] 0 29] {
    lappend lines [format "%9.1f %6d %6d  %s" {*}$row]
  }
  return [join $lines "\n"]
}

proc reports::register_name { pin_name } {
  regsub {/(CLK|QN|D|SE|SI)$} $pin_name {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}
