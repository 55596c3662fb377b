# Top settings of the flow's own stages

# Floorplan
set ::env(SLICE_MASTER) tcc_slice
set ::env(FIFO_MASTER) fakeregfile_64x64
set ::env(SLICE_CHANNEL) 10.08
set ::env(DIE_EDGE) 4.32
set ::env(STRIP_HEIGHT) 52.0
set ::env(CORE_MARGIN) 2.16
set ::env(MACRO_HALO) 2.16
# The channel between a FIFO's macros holds the inner macro's pin room and
# the outer macro's halo
set ::env(FIFO_CHANNEL) 8.64
set ::env(FIFO_CLEARANCE) 8.64
# Room for each FIFO macro's pins: no rows and no M5 straps within
# FIFO_PIN_ACCESS um of the pin edge, and no straps FIFO_PIN_INSET um inside
# it. 208 wires turning onto M3 and M5 need about 4.3 um of both layers'
# tracks (27.8 and 20.8 a um); half again is left for the wires that pass.
# The channel of a pair then holds no rows.
set ::env(FIFO_PIN_ACCESS) 6.48
set ::env(FIFO_PIN_INSET) 1.0
set ::env(CENTRE_PIN_HALF_WIDTH) 30.0
set ::env(IO_PLACER_H) M4
set ::env(IO_PLACER_V) M5

# Power grid
# The deck wants 45 nm between V6 cuts and the GDS check wider V8 arrays than
# pdngen's defaults. Two M8 stripes fit each gap between the slices' M6 pin
# pairs only below 1 um, where the wide-metal spacing does not apply.
set ::env(SUPPLY_NETS) {VDD VDD_SW VSS}
set ::env(PDN_CUT_PITCH_M6_M7) 0.078
set ::env(PDN_CUT_PITCH_M8_M9) 0.114
set ::env(CHANNEL_OVERLAP) 3.24
# The strip's M5 pairs stand every 2.7 um, as in the slice. At 1.35 um their
# via stacks from the M2 rails stood every 0.675 um along the strip on M3 and
# M4, and the detailed router's first round left 79,131 violations and took
# 64 minutes on 14 threads, where the slice's took 22 on 8 at 44,000 cells.
set ::env(PDN_M5_PITCH) 2.7
# Each pair is a VDD and a VSS strap of this width and spacing, the first VDD
# strap centred this far from the core's west edge; the FIFO macros' places
# are shifted to this pattern (floorplan.tcl)
set ::env(PDN_M5_WIDTH) 0.216
set ::env(PDN_M5_SPACING) 0.072
set ::env(PDN_M5_OFFSET) 0.3
set ::env(PDN_M8_WIDTH) 0.48
set ::env(PDN_M8_SPACING) 0.06
# Windows across each FIFO macro that keep the grid's M5 to M8 via stacks,
# centred at these fractions of its height, FIFO_STACK_WINDOW um high; the
# rest of the macro leaves M6 to the words that cross it (pdn.tcl).
# One band across the middle read: early IR at peak, VSS 2.05 % with 8.64 um
# and 1.86 % with 12.96 um. With 12.96 um the detailed router of the eighth
# pass left 33 violations on M6 against the stacks' landings in the band over
# the inner FIFO pairs (every one between y = 23.8 and 32.5 um), where the
# words between the merge and the FIFOs cross; signoff's VSS drop was 1.61 %
# there. With 8.64 um the tenth pass left 17 there and VSS read 2.09 %.
# On the tenth pass's floorplan the early IR check read VSS at 14.10 mV with
# the band of 8.64 um, and 13.84, 13.53 and 12.87 mV with three, four and
# five windows of 1.62 um at even fractions; the worst were the two macros
# with two M5 strap pairs, now three (floorplan.tcl). Four windows leave the
# words about 21.5 um of each macro's 28 um of M6.
set ::env(FIFO_STACK_ROWS) {0.2 0.4 0.6 0.8}
set ::env(FIFO_STACK_WINDOW) 1.62
# The strip's M5 straps end this far above the last row's rail (um)
set ::env(STRAP_ROW_OVERHANG) 0.3
set ::env(SUPPLY) 0.63

# Early IR drop
# The plan's macro power and the top's share of the 2.4 % allowed at peak.
# M8 and M9 take the extraction rules' resistance (kohm per um).
set ::env(IR_COUNTER_RAMS) 8
set ::env(IR_COUNTER_RAM_MW) 1.8
set ::env(IR_FIFO_MW) 1.2
set ::env(IR_SLICE_CELLS) 25000
set ::env(IR_INPUT_ACTIVITY) 0.5
set ::env(IR_TOP_SHARE_PCT) 2.0
set ::env(IR_SOURCE_SIZE) 1.6
set ::env(IR_M8_RESISTANCE) 8.4e-3
set ::env(IR_M9_RESISTANCE) 8.9e-3

# Placement
# The strip's rows are about 30 % filled, and at a target density of 0.55 the
# four counter queues packed into blocks at that density, where the detailed
# router left most of its violations. A lower target spreads them.
set ::env(PLACE_DENSITY) 0.45
set ::env(TNS_END_PERCENT) 100
# Height (um) of the row at the strip's centre that takes the core reset synchronizer
set ::env(RESET_SYNC_Y) 10.0

# Routing
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
# Clock nets route on M5 to M7, the layers on which the tree is built and
# hold repaired (CTS_CLOCK_WIRE_LAYER). On the ninth pass's placement, with
# the tree on the M5 estimate and its nets on M5 to M7, hold moved from
# -55.2 ps after the tree to -65.4 ps at global route; on the platform's
# estimate with nets from M3, the ninth pass moved from -108.0 to -101.7 ps
# with a tree of 1 ns insertion delay against about 640 ps.
set ::env(MIN_CLOCK_ROUTING_LAYER) M5
# Global route's capacity adjustment. With the platform's 0.25 on every
# layer, the strip's centre, where the four queues' words cross to the
# merge and the FIFOs, overflowed on the horizontal layers after the tree
# (411 gcells after two rounds, 271 of them on M6 and 117 on M4, all
# between x = 320 and 440 um). With 0.2 on M2 and M3 and 0.1 above, two
# rounds left 92. M5 to M7 carry under 11 % of the demand. Most of the
# detailed router's violations sit on M2 and M3, so these take less: on a
# 50 um window of the strip, 0.45 on M2 and 0.35 on M3 left 13 % fewer
# violations after the router's first round than 0.2 on both, and 28 %
# fewer after its second.
# M6 keeps its whole capacity: over the FIFO macros it is the first
# horizontal layer that they leave free, and the fifteenth build's first
# route needed all 30 rounds to clear 1,916 gcells of overflow on it; after
# repair_design the placement no longer routed (1,040 left on M6). With
# M6 at 0 the same tree routed in 12 rounds and the stage ended without
# overflow in 14 minutes.
set ::env(GRT_LAYER_ADJUSTMENTS) {M2 0.45 M3 0.35 M4-M5 0.10 M6 0.0 M7 0.10}
# Global route must end without overflow, as counted by the router's own
# table; the detailed router starts only from such a route. The fourth to
# seventh passes allowed up to 300 gcells, left 0 to 15 by that table, and
# handed them to the detailed router, which ended with 707 to 912
# violations at the FIFO macros' pin edges.
set ::env(GRT_ALLOWED_OVERFLOW) 0
set ::env(GRT_CONGESTION_ITERATIONS) 30
# With overflow left after its rounds, the global router took the wide rule
# off one clock net at a time and routed again, six times in 35 minutes on
# the fourth pass's tree. The top's clock nets route without the rules.
set ::env(GRT_CLOCK_NDR) 0
# Setup repair on the global route's parasitics is skipped at the top. On
# them the reset tree from the core reset synchronizer at the strip's west
# end to the queues' synchronously reset flops read -152 ps (and -412 ps
# through the synchronizer's test bypass, which only the flow's SDC leaves
# open), and an output port -346 ps; repair stayed at -346 ps for 130
# rounds over 1,579 endpoints. Hold repair still runs.
set ::env(GRT_REPAIR_SETUP) 0
# Hold repair on the global route's parasitics found 6,579 endpoints under
# the margin (worst -65.4 ps, against +5.1 ps after the tree) and mended
# about one endpoint every 4.6 seconds, so it is skipped as well; the
# routed top is judged by signoff, and the misses are listed.
set ::env(GRT_REPAIR_HOLD) 0
# The detailed router's rounds are bounded so that a pass that does not
# converge still writes its database within a session; the slice ended at
# zero violations in seven rounds
set ::env(DROUTE_END_ITER) 24

# Clock tree
# The FIFO macros' clock pins join the register tree after it is built. The
# slices' clock pins leave the tree as well, because the tree builder put them
# 430 ps after the top's registers. Each is then driven by a chain of buffers
# from a tap of the tree within BALANCE_MAX_UM of the pin, whose arrival, plus
# the chain and the slice's insertion delay from its slow view, meets the mean
# arrival of the registers under that slice. The chain has a buffer at least
# every BALANCE_SEGMENT_UM and more where the pin needs more delay; its first
# buffer stands beside the tap's driver, since a buffer at the pin loaded its
# tap with the whole wire (one on the root slowed every register by 140 ps).
# The pin's arrival is then measured, and the chain is chosen again while it
# misses its target by more than the tolerance. With one buffer and taps
# within 150 um, the fourth pass left the outer slices' pins 131 and 121 ps
# late: every tap near them arrived after 338 ps, against targets of 328 and
# 331 ps, and 148 um of wire after the buffer cost 90 ps, not the 30 ps
# estimated. The trunk from the west-edge port arrives at 61 ps 16 um from the
# west slice's pin, and the tree's level-one nets at 250 to 310 ps. On the
# M3 estimate, each buffer added to a packed chain added 16.5 ps.
set ::env(TREE_MACROS) {}
set ::env(BALANCED_MACROS) {tcc_slice core_clk}
set ::env(BALANCED_CLOCK) core_clk
set ::env(BALANCE_BUFFER_PS) 17
# On M5 a chain's wire costs about a third of M3's, and a BUFx12f drives
# 150 um of it, so the east slice's chain needs five buffers, not twelve.
set ::env(BALANCE_PS_PER_UM) 0.1
set ::env(BALANCE_SEGMENT_UM) 150
set ::env(BALANCE_MAX_BUFFERS) 16
set ::env(BALANCE_MAX_UM) 700
set ::env(BALANCE_PIN_CLEARANCE_UM) 2
set ::env(BALANCE_ROUNDS) 6
set ::env(BALANCE_TOLERANCE_PS) 8
# Clock wires are estimated on M3's RC. The fourth pass's routed clock nets
# had 17 mm of wire on M2, 26 on M3, 25 on M4 and under 5 above, so the M5
# estimate that built and repaired its tree was about half the routed
# resistance, and the routed tree's spread grew: the worst setup path was
# launched 142 ps after it was captured at the final stage.
# On the ninth pass's placement with the nets on M5 to M7, the tree is
# built and repaired on M5's estimate.
set ::env(CTS_CLOCK_WIRE_LAYER) M5
set ::env(MACRO_CLOCK_PINS) {wclk rclk}
# Each FIFO macro's clock pins take a buffer of their own beside the leaf
# buffer that they join; hung on the leaf itself, they slowed its registers'
# clock edges past the typical corner's 60 ps.
set ::env(MACRO_CLOCK_BUFFER) BUFx12f_ASAP7_75t_L
set ::env(CTS_BUFFERS) {BUFx12f_ASAP7_75t_L}
set ::env(CTS_ROOT_BUFFER) BUFx12f_ASAP7_75t_L
# Clock gates and group buffers each take up to 14 registers within 30 um.
# With 20, the tenth pass's signoff read clock slew 61.0 ps at TT against
# 60 ps on 4 pins of one gate's group in the distributor. With 16, the
# thirteenth pass's read 59.3 ps at TT; the flow's timing at SS put all of
# the 400 slowest clock pins (83.4 ps down) behind split clock gates
# (ICGx3) that drive 16 registers each.
set ::env(CTS_CLUSTER_SIZE) 14
set ::env(CTS_CLUSTER_DIAMETER) 30
# The tree builder clusters its sinks, the gates and group buffers, onto
# leaf buffers by eight. It reports its clusters within the diameter
# (CTS-0204), but the sinks of a leaf spread much further. With clusters of
# 20, one leaf of the tenth pass took 21 group buffers spread from x = 376
# to 456 um, with 194 um of global route, and clocked about 90 ps later
# there than on the estimate; its registers held the worst hold (-51.3 ps),
# port skew (70.6 ps) and setup paths in signoff. With 16, on this pass's
# placement, leaves spanned up to 136 um (90 % of them under 77 um).
set ::env(CTS_LEAF_SINKS) 8
set ::env(CTS_LEAF_DIAMETER) 30
# The clock gates' master for the split (TREE_GATE_CELL) and the leaf
# padding are set in hooks.tcl, which the tree stage reads.
# The ungated registers of core_clk take groups of the same size on a buffer
# of the gates' delay, so that gates and buffers are sinks of one tree (the
# eighth pass's two trees drifted 80 ps apart at SS and 130 ps at FF).
set ::env(REGISTER_GROUP_CELL) BUFx3_ASAP7_75t_L
# The east slice's clock pin lies 717 um from the clock port, and the
# earliest chain to it arrived at 480 ps on the M3 estimate, where its
# target, the mean arrival of the registers under it (613 ps) less the
# slice's insertion delay (273 ps), was 340 ps; no tap of the tree near it
# arrives early enough. Eight buffers behind the port delay the whole tree,
# so that the pin can be driven from ahead of them. Port budgets count from
# the registers' mean arrival, so the added latency costs them nothing.
# With clock nets on M5 to M7 and five-buffer chains, six buffers suffice.
# With none, on the ninth pass's placement, the east slice's pin came 50 ps
# after its target of 358 ps; with three, on the tenth's, 49 ps after its
# target of 360 ps, since its earliest chain (five buffers from the first
# port buffer) arrives at 409 ps and three buffers moved the registers by
# 53 ps.
set ::env(ROOT_DELAY_BUFFERS) 6
# The tree is built and repaired for setup on the M3 estimate of clock
# wires, and repaired for hold on the platform's. On the third pass's tree,
# the M5 estimate read hold +3.1 ps with no endpoint under zero, the
# platform's -62.7 ps with 4,382, and the global route -66.4 ps with 6,579.
# Setup repair on the platform's estimate, from -149 ps, ran at 2.5 s a
# round and was stopped.
# The clock nets now route on the layer of the tree's estimate, so hold is
# repaired on the same estimate (0); the platform's (1) served nets from M3.
set ::env(CTS_HOLD_PLATFORM_CLOCK_RC) 0
# Setup repair after the tree reached -40 ps in 440 rounds and stayed there
# for 1,500 more (at about 1.5 s a round), on the paths from one FIFO through
# the merge's round robin to another FIFO's occupancy and to the output
# register. With repair_timing's -max_iterations at 400 it ended after 1,018
# rounds of its table at -39.1 ps.
set ::env(CTS_SETUP_MAX_ITERATIONS) 400

# Hold margin at the fast corner, in ps
# Hold is repaired after the tree alone. The sixth pass ended that repair at
# +10.0 ps on the platform's clock estimate and read -20.1 ps at global
# route and -17.9 ps at signoff, on 135 scan-shift endpoints.
# With nets routed on the estimate's layers, hold moved 10.2 ps from the
# tree to global route on the ninth pass's placement, so the margin is 15 ps.
# At 25 ps, 15,000 endpoints (most of them scan-in pins) lay inside the
# margin alone, and hold repair stopped at its buffer limit (RSZ-0060,
# 14,692 buffers) with the worst at -55.2 ps.
set ::env(HOLD_MARGIN_PS) 15
# Hold repair may add buffers up to this share of the cells (the tool's
# default is 20 %, which ended the repair above).
set ::env(HOLD_MAX_BUFFER_PCT) 35
set ::env(HOLD_INPUT_PORTS) {scan_in*}
# Hold margin of the ECO on the routed database (hold_eco.tcl), timed on the
# routed wires' extracted parasitics. The tenth pass's signoff read hold
# -51.3 ps at FF on 698 endpoints, scan-in paths whose clocks the routed
# tree had moved, against -21.8 ps after the tree's own repair.
set ::env(HOLD_ECO_MARGIN_PS) 10

# Repair margins
# Setup read 13 to 17 ps worse on extracted parasitics than at global route,
# and slews grew past the limit on the routed wires of the slice's crossbar.
set ::env(SETUP_MARGIN_PS) 20
set ::env(SLEW_MARGIN_PCT) 20

# Output port buffers
set ::env(PORT_BUFFER_CELL) BUFx4_ASAP7_75t_R
