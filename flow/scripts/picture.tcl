# Layout picture of a placed level

source [file dirname [info script]]/../common/libraries.tcl
read_db $::env(LEVEL_DIR)/placed.odb
write_def $::env(LEVEL_DIR)/placed.def

set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
puts [exec $::env(PYTHON_EXE) [file dirname [info script]]/picture.py \
  $::env(LEVEL_DIR)/placed.def $::env(PICTURE) {*}$lefs]
