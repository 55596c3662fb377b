# Slice settings of the flow's own stages

# Floorplan
set ::env(CORE_UTILIZATION) 48
set ::env(CORE_ASPECT_RATIO) 1.4
set ::env(CORE_MARGIN) 2.16
set ::env(SLICE_RAM_MASTER) fakeram_256x64
set ::env(SLICE_RAM_PATTERN) {set[^0-9]*([01]).*bank[^0-9]*([01]).*half[^0-9]*([01])}
set ::env(MACRO_CHANNEL) 4.32
set ::env(MACRO_BANK_GAP) 0.96
set ::env(MACRO_HALO) 2.16
set ::env(IO_PLACER_V) M5

# Power grid
set ::env(SUPPLY_NETS) {VDD_SW VSS}

# Placement
set ::env(PLACE_DENSITY) 0.60
set ::env(TNS_END_PERCENT) 100

# Routing
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M6
set ::env(MIN_CLOCK_ROUTING_LAYER) M3

# Clock tree
# The counter RAMs' clock pins join the register tree after it is built.
# The tree is of large LVT buffers, the flops' own Vt.
set ::env(TREE_MACROS) {}
set ::env(BALANCED_MACROS) {}
set ::env(MACRO_CLOCK_PINS) {clk}
set ::env(CTS_BUFFERS) {BUFx12f_ASAP7_75t_L}
set ::env(CTS_ROOT_BUFFER) BUFx12f_ASAP7_75t_L
set ::env(CTS_CLUSTER_SIZE) 20
set ::env(CTS_CLUSTER_DIAMETER) 30

# Hold margin at the fast corner, in ps. Flat timing across the hierarchy
# reads hold inside a block a few ps worse than the block alone, and the
# first signoff run read an input path 4.6 ps worse than the flow did.
set ::env(HOLD_MARGIN_PS) 20

# Repair margins
# Setup read 13 to 17 ps worse on extracted parasitics than at global route,
# and slews grew past the limit on the routed wires of the slice's crossbar.
set ::env(SETUP_MARGIN_PS) 20
set ::env(SLEW_MARGIN_PCT) 20

# Output port buffers
set ::env(PORT_BUFFER_CELL) BUFx4_ASAP7_75t_R
