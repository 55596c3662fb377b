# Libraries of the flow's own stages

# Read the settings that ORFS resolved for this design, then the level's own
source $::env(FLOW_VARS)
source $::env(LEVEL_SETTINGS)
source $::env(PLATFORM_TCL)
set_thread_count $::env(NUM_CORES)

# Read technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
