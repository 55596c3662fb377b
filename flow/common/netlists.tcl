# Netlists of a level, with and without supply pins

read_db $::env(VIEW_SOURCE)
set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Find the cells without a signal pin (fill, taps, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

# Write the logical netlist without them, and the supply netlist for LVS
# with every cell
write_verilog -remove_cells $physical [file join $view_dir $design.v]
write_verilog -include_pwr_gnd [file join $view_dir $design.pg.v]
utl::info FLW 766 "Views: wrote $design.v and $design.pg.v, [llength $physical] physical masters left out of $design.v"
