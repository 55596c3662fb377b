tcc_top: eleventh pass, stack windows over the FIFO macros, smaller leaves and a hold ECO
===========================================================================================

This pass built both levels again from an empty build folder on the flow of 58c9843 (the stages that
it ran are those of 1bea4c9) and the RTL of
4e9a781 (the FIFOs' registered test controls and gated head slots, which the tenth pass did not
have). The slice was rebuilt by ``make`` at its fixed thread count (flow/threads.mk) and came out as
its eighth pass's run B: final setup +15.9 ps, hold +10.1 ps, 44,712 cells, no routing violation,
no threshold-voltage swap. The top was placed at 12 threads, its tree and global route ran at 8,
its detailed route at 12.

What changed against the tenth pass, and why
--------------------------------------------

- Grid over the FIFO macros (``flow/tcc_top/pdn.tcl``, ``FIFO_STACK_ROWS``): the landings of the
  grid's M5-to-M8 stacks block nearly every M6 track where they stand, and the tenth pass's one band
  of 8.64 um across each macro left the words that cross it 19.4 um of M6 and 17 detailed-route
  violations at the band over ``u_fifo2``, while VSS read 2.09 % in signoff at ``u_fifo1``'s inner
  macro. The stacks now stand in four windows of 1.62 um at a fifth, two fifths, three fifths and
  four fifths of each macro's height (about 21.5 um of M6 left, no macro current more than about
  2.8 um along M5 from a stack).
- FIFO places (``flow/tcc_top/floorplan.tcl``): each FIFO pair moves by less than half the strip's
  M5 strap pitch so that three strap pairs cross each macro clear of the strap keepout at its pin
  edge. Two macros had two, and they held the worst VSS drop.
- Tree (``CTS_CLUSTER_SIZE`` 16, ``CTS_LEAF_SINKS`` 8): groups of at most 16 registers on each gate
  or group buffer (20), and the tree builder's leaf clusters of eight of these (20). The tree
  builder reports its clusters within the 30 um diameter, but one leaf of the tenth pass spread
  over 80 um and held the worst hold, port skew and setup paths in signoff.
- Hold ECO (``flow/common/hold_eco.tcl``), written for a stage between the threshold-voltage ECO and
  the final stage: hold buffers on the endpoints under 10 ps at FF, timed on the routed wires'
  extracted parasitics with the threshold-voltage swaps applied, then legalization of the new cells
  alone and a detailed route of the nets that they change. It extracts nothing itself, since
  extraction drops the router's patches in memory and the earlier ECO then routed the whole slice
  again. This pass left it out of the chain (``TOP_HOLD_ECO`` 0, below).

Trials on one floorplan
-----------------------

The top's floorplan, grid and the early IR check (``flow/tcc_top/ir.tcl``, the plan's powers at
peak, VSS the worst net) ran on this session's slice views from its placement, with the grid
variants side by side in build folders outside the repository (2 or 3 threads each)::

  band of 8.64 um (tenth pass)               VSS 14.10 mV (2.24 %), VDD 12.30 mV
  three windows of 1.62 um                   VSS 13.84 mV (2.20 %)
  four windows                               VSS 13.53 mV (2.15 %)
  five windows                               VSS 12.87 mV (2.04 %)
  four windows, FIFO pairs moved (this pass) VSS 12.83 mV (2.04 %), VDD 12.17 mV (1.93 %)

In every variant the worst VSS nodes were FIFO macros, and with the pairs unmoved the two macros
with two strap pairs (``u_fifo1/u_ram_high``, ``u_fifo3/u_ram_high``) were the worst two. In the
tenth pass the same check read 2.24 % where signoff read 2.09 %.

Two scratch trees (8 threads each, this session's slice views from its clock-tree stage, not
recorded in runs.csv), clock arrival of the top's register clock pins on the tree's M5 estimate at
SS::

  leaves of 16 (tenth pass's placement code, early placement): 134 leaf clusters,
    spans up to 136 um (90 % under 77 um); p5 to p95 689 to 744 ps, merge 714 to 736 ps;
    after repair -10.7 ps / +10.5 ps; at global route -64.5 / -11.7 ps, after repair -78.2 /
    -18.9 ps (tenth pass -45.1 / -61.8 ps)
  leaves of 8 (this pass's placement): 274 leaf clusters; p5 to p95 738 to 773 ps, merge 737 to
    755 ps; after repair -34.5 ps / +7.8 ps, slice pins within 7.2 ps of their targets

The worst setup path of both after repair runs from ``pk_ready`` into the merge's skid and spare
registers. Its budget counts from the registers' mean arrival (signoff's ``at_mean_arrival``). In
the stage report of the second tree the launch runs on the late-derated clock path of one
distributor register (754.5 ps at SS) and the capture on the early-derated path of the skid
register (641.4 ps), with no reconvergence credit for the part of the tree that they share; on the
estimate without derates the skid register clocks at 737.2 ps. Hold repair put a buffer on the
``pk_ready`` net (57 ps) on the same paths, whose hold side has the opposite derates.

Hold ECO trial on the slice
---------------------------

``flow/common/hold_eco.tcl`` ran on a copy of the slice's routed database of this pass (4 threads,
``HOLD_ECO_MARGIN_PS`` 25 to give it work, since the slice's hold is +10.1 ps). On the parasitics
that the threshold-voltage stage had extracted it read setup +15.9 ps and hold +10.1 ps, as the
final stage does, so reading the extraction in place of extracting works. Hold repair found 1,638
endpoints under 25 ps and added 1,568 buffers (its own message, RSZ-0032, says 12: it counts the
last round), ending at +11.8 ps ("unable to repair all hold checks within margin"). The detailed
route of the 3,124 nets that they touched left 2,257 violations after its first round, 541 after
its second, and still 528 at 90 % of its third, when it was stopped 97 minutes after the stage
began, to give the top's detailed route the cores. So the stage works as written but was not put
into this pass's chain (``TOP_HOLD_ECO`` 0): at the top's 12 threads and with only the endpoints
under 10 ps it may be much shorter, which is not yet measured.

Flow figures
------------

From the stage reports (setup slack and TNS at SS, hold slack at FF; the ``cts`` row is after setup
and hold repair on the M5 estimate)::

  synthesis:                72,061 cells (LVT 30.5 %, RVT 44.1 %, SLVT 25.4 %)
  place:                   +15.3 ps,          0 ps,    -3.9 ps, 75,082 cells, utilization 78.9 %
  cts_built:              -300.7 ps,   -111,090 ps,   -94.4 ps, 78,248 cells
  cts:                     -17.9 ps,     -1,607 ps,   +10.4 ps, 91,494 cells
  global_route:            -53.2 ps,     -5,152 ps,   -60.7 ps, overflow 0 by the router's table
  global_route_repaired:  -129.7 ps,     -9,561 ps,   -64.3 ps, 91,827 cells
  detailed route:         45,087  8,054  6,166  371  76  5  5  0   (8 rounds, 63 min, 12 threads)
  vt_eco_input:            -87.3 ps,    -12,647 ps,   -70.2 ps
  final:                   -26.6 ps,       -170 ps,   -70.2 ps, 91,827 cells, SLVT 15.9 %

The detailed router ended at zero violations, for the first time at the top: the tenth pass left 17
on M6 at the stack band over ``u_fifo2`` after 25 rounds, the eighth 34. The threshold-voltage ECO
swapped 274 cells to SLVT. The hold ECO was left out of the chain; its trial on this pass's routed
database is below.

The tree: 340 clock gates of the RTL split into 1,640 gates of at most 16 registers, 4,649 ungated
registers on 558 group buffers, 275 leaf clusters, 755 pad buffers on early leaves, six buffers
behind the port; registers at 723.2 ps (below gates) and 715.1 ps (others) at SS on the estimate.
Slice clock pins against their targets (FLW-0778, SS): +3.6, -6.6, +5.2 and -7.1 ps, at targets of
440.5 to 444.1 ps, with the slice's insertion delay of 282.6 ps from its final slow view. (The
figures of hold buffers that the repair prints, RSZ-0032, count its last round only; the cells grew
by 13,246 from the built tree to the ``cts`` row, 147 of them setup buffers and 560 from
``repair_design``.)

The stage ran 80 minutes (23:10 to 00:30 by its files): the global route 8.7 minutes, then
``repair_design`` on its parasitics (249 slew violations, 333 buffers in 239 nets) and the
incremental route of the changed nets, which spent most of the rest in the maze router. Setup moved from -53.2 to
-129.7 ps. The worst path runs between two of the merge's ``head_take`` registers through wire
buffers across the strip: launched at 792.9 ps and captured at 688.9 ps (44.3 ps of reconvergence
credit). On the global route's parasitics the launch register's clock comes through
``clkbuf_leaf_90_core_clk`` and its three pad buffers, the first of which takes 51.1 ps behind a
branch buffer loaded with 35.9 fF; the pads were sized on the M5 estimate. Hold at -64.3 ps is on
scan-in paths into the merge's spare registers, which clock at about 558 ps at FF against 420 ps at
the registers that feed them.

Signoff
-------

``signoff run signoff/tcc_top.toml --record -j 11`` ran once on this pass's GDS (about 42 minutes),
from a checkout at 6c0adea with the slice's own recorded run of this session beside it (SIGNOFF
PASS, 28 passed, its figures as run B's). Before it, the pending rows for routing, LVS, DRC at the
FIFO macros and the VSS drop were removed and the slack and clocks rows rewritten::

  SIGNOFF OPEN tcc_top (not signed off): 26 passed; open: drc, slack, clocks;
  not applicable: frozen, antenna, rebuilt, faults, record

Nothing failed outside a pending row.

- routing: passes (6 of 6); lvs: passes (7 of 7), with no short.
- ir: passes. VDD 1.59 % (11.1 mV at ``u_fifo0/u_ram_high``), VSS 1.93 % (13.5 mV at
  ``u_fifo2/u_ram_low``), VDD_SW 0.52 %; the tenth pass read VSS 2.09 %. Power 324.8 mW with the
  slices. Maps: runs/tcc_top_ir_VDD.png, runs/tcc_top_ir_VDD_SW.png, runs/tcc_top_ir_VSS.png
  (``make ir-maps`` on this run's output).
- drc: open only on the tool item M4.W.3 (1,442 markers at the same places as before, over the
  slices' counter RAMs), tried again here; the M6 markers at the FIFO macros are gone.
- slack: setup -22.8 ps at SS in func, slices_off and bist (7 of 37,190 endpoints, 0.144 ns in
  all; ``cnt_valid`` to ``u_distributor/window[14]``); the tenth pass read -16.0 ps on 46 endpoints
  (0.345 ns in all). Hold -17.7 ps at SS (3 endpoints), -51.2 ps at TT (73), -70.2 ps at FF (289 of
  37,210), the worst ``u_fifo2/slot_data[2][15]`` to ``u_fifo2/slot_data[2][2]/SI``, a scan-in path
  inside one FIFO; the tenth pass read -51.3 ps at FF on 698 endpoints.
- clocks: port skew 57.6 ps at SS (9 of 1,353 port registers over 44.45 ps,
  ``u_merge/restart_sent[3]`` at 679 ps against a mean of 736.5 ps), 49.5 ps at TT (13), 50.2 ps at
  FF (20); the tenth pass read 70.6 ps on 525. Clock slew passes (61.0 ps on 4 pins in the tenth).
- Passed besides: lock, size, placement, design, structure, bench, equiv, coverage, crossings,
  grid, macros, parasitics, electrical, corners, gatesim (24 of 24), power, rtl, mutants,
  exceptions, constrained, sdc, levels, goals.

The project's own checks of ``make signoff`` (scan shift, the four-state simulations, flat timing,
SLVT share, slice geometry) were not run on this pass's netlists in this session; the IR maps were.

Hold ECO on the top's routed database
-------------------------------------

Beside the signoff run, ``flow/common/hold_eco.tcl`` ran on a copy of this pass's routed database
(4 threads, margin 10 ps at FF): it found 831 endpoints under the margin and added 1,107 cells, and
the incremental global route of the 2,187 nets that they touched then ended with congestion
(GRT-0116, "Global routing finished with congestion"), which stopped the stage before its
detailed route. The new buffers sit where the routes are already full; the stage needs the
incremental route to accept the overflow that the detailed router can clear, or the buffers
placed away from the congestion.

Next
----

- Hold: put the hold ECO into the chain once its detailed route is timed on the top, or repair hold
  on the global route's parasitics.
- Clocks: size the pad buffers of the early leaves on the global route's parasitics, or pad fewer
  leaves, so that the merge's registers keep their estimate's spread; then port skew and the hold
  paths into the merge follow.
- Setup: the remaining paths are port paths (``cnt_valid``) and the merge's grant paths across the
  strip.
