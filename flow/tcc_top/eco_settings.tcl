# Settings of the top's ECO on the routed database (flow/common/hold_eco.tcl)
#
# Kept apart from settings.tcl, which every stage reads, so that a change
# here starts the flow again only from the ECO.

# Clock balance (flow/common/clock_balance.tcl). On the eleventh pass's
# routed wires the leaves' mean register arrivals at SS ran from -69 to
# +70 ps about the mean of all registers (90 % of the 275 leaves within
# +/-20 ps). The late ones are leaves around u_fifo2 and u_merge whose nets
# detour on M3 and M4 and whose pads were sized on the M5 estimate; the
# early ones are the six leaves that also clock a slice, whose registers
# share the slice's early branch. A late leaf, or a parent whose leaves are
# late as a whole, loses pads when it lies more than CLOCK_LATE_PS after the
# mean; an early leaf gains BUFx2 pads of about CLOCK_PAD_PS each at SS (the
# tree's own BUFx2 pads read 17 to 25 ps) when it lies more than
# CLOCK_EARLY_PS before it. The late bound is the wider: the merge's leaves
# at +35 to +45 ps give the paths from pk_ready their setup slack, and
# taking their pads out at 20 ps left those paths at -7 ps before setup
# repair. Trials on the eleventh pass's routed database, to legalization:
# at 38 ps, 21 changes (leaves -21.6 to +35.2 ps), setup +0.1 ps and hold
# +10.0 ps with 1,621 new cells; at 30 ps, 26 changes (-20.9 to +30.8 ps),
# the same slacks with 1,432 new cells.
set ::env(CLOCK_LATE_PS) 30
set ::env(CLOCK_EARLY_PS) 20
set ::env(CLOCK_PAD_PS) 24

# Setup repair on the balanced tree before hold repair, since hold repair
# keeps only the worst setup slack, not each endpoint's: in the first trial
# (no setup repair) it took the setup TNS from -213 to -846 ps at an
# unchanged -26.6 ps. With it, 11 or 12 cells resized took setup from -26.0
# to +0.1 ps. The margins leave room for the new nets' routed wires.
set ::env(ECO_SETUP_REPAIR) 1
set ::env(ECO_SETUP_MARGIN_PS) 10
set ::env(HOLD_ECO_SETUP_MARGIN_PS) 5

# Pins whose nets lose their wires before the detailed route, besides those
# that the ECO changes. Runs of this stage on the eleventh pass stopped in
# the detailed route with DRT-1231 ("does not have access point") on these
# scan pins of flops that the ECO did not touch: the first two ten minutes
# into the first round (twice, the second time with the nets of the 1,539
# cells beside the new ones rerouted), the third in the first round and the
# fourth in the third round of the next run. The names are the database's,
# with the backslashes of the netlist's escaped names.
set ::env(HOLD_ECO_FREE_PINS) [list \
  {u_distributor/cin_data\[466\]$_DFF_P_/SE} \
  {u_distributor/g_queue\[3\].g_entry\[1\].entry_value\[5\]$_DFF_P_/SE} \
  {u_merge/skid_beat\[82\]$_DFFE_PP_/SI} \
  {u_distributor/g_queue\[3\].g_entry\[5\].entry_value\[85\]$_DFF_P_/SI}]
