# Constraints and parasitics

# Read the flow SDC, which carries the clock uncertainty and the derates
read_sdc $::env(FLOW_SDC)

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
