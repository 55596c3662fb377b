# Constraints of one mode, as the timer reads them on the final database

source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
set_thread_count $::env(NUM_CORES)
set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
set source_db $::env(VIEW_SOURCE)
file mkdir $view_dir

# Read the slow corner, with a hardened partition's view from VIEW_MACRO_DIR
read_db $source_db
foreach lib $::env(WC_NLDM_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  if { [info exists ::env(VIEW_MACRO_DIR)] && [string match *_slow.lib $lib] } {
    set lib [file join $::env(VIEW_MACRO_DIR) [file tail $lib]]
  }
  read_liberty $lib
}
read_spef [file join [file dirname $source_db] final_slow.spef]

# Source the mode file with the tree built. Every port budget then takes
# its reference pin from the routed tree, and any warning means a
# constraint that named nothing and was lost.
set ::clock_tree_built 1
utl::redirectStringBegin
set sdc_error [catch { source $::env(VIEW_SDC) } sdc_message]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if { $sdc_error } {
  utl::error FLW 767 "Views: $::env(VIEW_SDC) stops with: $sdc_message"
}
set misses [regexp -all -line {^.*(WARNING|ERROR) STA-.*$} $sdc_log]
if { $misses > 0 } {
  utl::error FLW 768 "Views: $misses warnings while reading $::env(VIEW_SDC)."
}
set_propagated_clock [all_clocks]

# Write the constraints as read
set sdc_file [file join $view_dir [file rootname [file tail $::env(VIEW_SDC)]].sdc]
write_sdc -no_timestamp $sdc_file
utl::info FLW 769 "Views: wrote $sdc_file"
