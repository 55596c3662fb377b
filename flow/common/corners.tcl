# Libraries of the stages from the clock tree on, at the slow and the fast corner

# Read the settings that ORFS resolved for this design, then the level's own
source $::env(FLOW_VARS)
source $::env(LEVEL_SETTINGS)
source $::env(PLATFORM_TCL)
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Hold is repaired at the fast corner and setup at the slow one. A macro
# whose Liberty is typical only serves both corners; a hardened slice
# brings a view for each, written each in a session of its own.
define_corners slow fast
foreach lib $::env(WC_NLDM_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(BC_NLDM_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty -corner slow $lib
  set fast_lib [regsub {_slow\.lib$} $lib _fast.lib]
  read_liberty -corner fast $fast_lib
}
