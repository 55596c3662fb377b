# Map the function ECO's patch (patch.v) to cells of the kit
#
# yosys -c patch.tcl, with PATCH_OUT the netlist to write. The cells are the
# RVT combinational cells at SS that the flow may use (DONT_USE_CELLS).

yosys -import
set here [file dirname [info script]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach kind {SIMPLE INVBUF AO OA} {
  set found [glob -nocomplain $lib_dir/asap7sc7p5t_${kind}_RVT_SS_nldm_*.lib*]
  if { [llength $found] != 1 } {
    error "function ECO patch: expected one $kind RVT SS library in $lib_dir, found [llength $found]"
  }
  lappend libs {*}$found
}
set lib_args {}
foreach lib $libs {
  read_liberty -lib $lib
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

read_verilog $here/patch.v
synth -top tcc_reg_port_function_patch -flatten
abc {*}$lib_args {*}$dont_use_args
opt_clean -purge
stat
check -assert
write_verilog -noattr -noexpr $::env(PATCH_OUT)
