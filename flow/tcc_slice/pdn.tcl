# Slice power grid

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/supply.tcl
read_db $::env(LEVEL_DIR)/floorplan.odb
set block [ord::get_db_block]

# Connect every cell and macro to the switched rail and ground
# The slice's supply is VDD_SW at its pins, so that the top can tell it from VDD.
add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_SW -ground VSS

# Build rails on M1 and M2, straps on M5 and M6, pins on M6
# The M5 pairs stand every 2.7 um at 0.216 um, twice as dense and wide as the
# M6 pairs, because the drop from the M6 pins to the rails sits in the rail
# spans and the via stacks down from M5. This takes about a fifth of the M5
# tracks, where signal routing uses about 5 %.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the RAMs' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name rams -macro -cells $::env(SLICE_RAM_MASTER) -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# Write each M6 supply pin as a row of abutting shapes about 11 um long
# The top's IR analysis joins a block's supply current to the middle of each
# of its pin shapes. Whole bars would draw the slice's current through half
# the slice's width of M6, where in the slice it rises through the straps
# all along the bar. The metal is the same, only the pin is cut up.
set segment [$block micronsToDbu 11.0]
set pieces 0
foreach net_name {VDD_SW VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set xlo [$box xMin]
        set xhi [$box xMax]
        set ylo [$box yMin]
        set yhi [$box yMax]
        set count [expr { max(1, round(double($xhi - $xlo) / $segment)) }]
        for { set index 0 } { $index < $count } { incr index } {
          odb::dbBox_create $bpin $layer [expr { $xlo + ($xhi - $xlo) * $index / $count }] $ylo \
            [expr { $xlo + ($xhi - $xlo) * ($index + 1) / $count }] $yhi
          incr pieces
        }
        odb::dbBox_destroy $box
      }
    }
  }
}
utl::info FLW 745 "Supply pins: $pieces M6 pin shapes."

# Check supply pins, and the grid with macros and taps (cells are not placed yet)
supply::check_connections $::env(SUPPLY_NETS)
check_power_grid -net VDD_SW -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(LEVEL_DIR)/pdn.odb
