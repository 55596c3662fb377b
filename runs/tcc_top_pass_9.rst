tcc_top: ninth pass, one clock tree for gates and registers, stopped at global route
=====================================================================================

This pass built the top on the RTL of f747a03 (the merge's registered take and the second-reset
interlock, no layout before) and on the slice's signed-off run B views (a copy of
``build/tcc_slice`` of tcc_slice_pass_8.rst, run B), in a build folder of its own. Placement ran
at 12 threads on the flow of f39ee9c; the tree stage ran four times on that placement as the tree
code changed (flow of 48940a6 to 4a7e3a4, 8 threads), and the last one was taken to global route
(8 threads). Detailed routing was not started: the global route read -146.4 ps of setup and
-99.0 ps of hold, which is not near closure. Two scratch tree stages on the same placement (6
threads each) are recorded under "Scratch trials".

What changed against the eighth pass, and why:

- Flow constraints of the top take the slice's ``set_max_fanout 96`` and ``set_max_transition
  150``: the eighth pass failed slew on 49 pins at FF on the distributor's wires.
- The band of M5-to-M8 stacks over each FIFO macro is 8.64 um high (12.96): 33 of the eighth
  pass's 34 detailed-route violations were M6 shorts against the stacks' landings in that band.
  Not judged, since no detailed route ran.
- One clock tree for gates and registers. In the eighth pass the tree builder took the split clock
  gates for macros and built them a tree apart from the registers' tree; the two, balanced at SS on
  the builder's own estimate, drifted about 80 ps apart at SS and 130 ps at FF once routed (hold
  -95.8 ps, port skew 81.9 ps), and the registers' leaves spanned up to 216 um (clock slew
  177 ps). Now the ungated registers of ``core_clk`` also take groups of at most 20 within 30 um,
  each on a BUFx3 of the gates' delay (ICGx3 and BUFx3, LVT, at 18 fF: 55.0 and 55.7 ps at SS,
  28.5 and 29.1 ps at FF), and the builder sees 1,961 sinks of one kind: 1,699 gates and 207
  register groups, 96 leaves, depth 8.

Flow figures
------------

From the stage reports (setup slack and TNS at SS, hold slack; the ``cts`` rows are after setup and
hold repair, the ``cts_platform_rc`` rows on the platform's clock wire estimate before hold
repair)::

  place:                    +20.5 ps,          0 ps,    -2.1 ps, 67,417 cells, utilization 78 %

  tree stage 1, one tree, leaves as built:
    cts_built:             -378.4 ps,   -222,345 ps,  -160.3 ps, 69,226 cells
    cts_platform_rc:        -80.0 ps,     -5,290 ps,  -204.2 ps
    cts:                    -74.9 ps,    -17,205 ps,  -142.5 ps, 93,364 cells (23,850 from hold repair)
  tree stage 2, early leaves padded (first form): stopped in padding, 1,820 pad buffers
  tree stage 3, padded on the M3 estimate: stopped at the start of hold repair, 21,709 endpoints
  tree stage 4, padded on the platform's estimate, constraints read again on it:
    cts_built:             -411.8 ps,   -269,742 ps,  -142.6 ps, 70,083 cells, 860 pad buffers
    cts_platform_rc:       -131.7 ps,    -11,443 ps,  -159.2 ps, 22,005 endpoints under the margin
    cts:                   -134.6 ps,    -38,481 ps,  -108.0 ps, 85,627 cells (RSZ-0060, 14,795 hold buffers)
    global_route:          -142.7 ps,    -24,523 ps,  -101.7 ps, overflow 0
    global_route_repaired: -146.4 ps,    -32,846 ps,   -99.0 ps, 85,840 cells

The eighth pass read -77.6 and -115.7 ps after its tree and -127.8 and -77.4 ps at global route, on
the RTL before the registered take and on the slice's run A.

Slice clock pins against their targets (FLW-0778, M3 estimate, SS), stage 1: errors -5.7, +5.1,
+6.6 and -6.6 ps; stage 4: +6.8, -3.4, +2.1 and +6.9 ps.

The leaves
----------

The builder clusters sinks by 20 but does not hold the 30 um diameter at the leaves: in the eighth
pass its gate leaves spanned a median 66 um and up to 171 um, and on one tree its leaves at the
strip's ends drive long wires. On the eighth pass's placement with one tree, the sink pins (gates'
and groups' clock inputs) arrived from 510.2 to 630.8 ps at SS and 297.1 to 393.4 ps at FF on the
M3 estimate, latest at both ends of the strip. Three ways were tried there before this pass's tree
stages:

- Leaf clusters of 10: 517.4 to 627.5 ps (225 buffers); not taken.
- A copy of each long leaf's buffer at each group's centre on the same input: 502.7 to 813.2 ps,
  since the copies' input wires grew; dropped.
- Padding (tree::pad_leaves): a chain of BUFx2 (33 ps each at SS) ahead of each early leaf, up to
  the latest. On the M3 estimate 584.1 to 639.8 ps at SS and 340.7 to 385.2 ps at FF; read on the
  platform's estimate that hold repair uses, 628.5 to 701.5 and 377.6 to 451.8 ps; padded on the
  platform's estimate, 647.0 to 719.2 and 390.8 to 448.7 ps (405 buffers).

In tree stage 2 a leaf that drove a buffer to a later leaf moved the target up 75 ps a round; the
target is now the first round's latest leaf, a leaf's padding is bounded by the deficits of the
leaves below it, and no leaf is padded in a round in which one above it is (869ace6).

Hold and the port budgets
-------------------------

Padding halved the spread, but hold repair still found about 22,000 endpoints under its 25 ps
margin, and the eighth pass's two trees had found 24,294. The worst are the counter ports into the
distributor's input registers (stage 4, platform estimate, SS)::

  848.5  848.5   clock network delay (propagated)      <- register nearest the mean arrival
    0.0  848.5 v input external delay
   27.1  897.3 v u_distributor/_52732_/Y (AND2x2_ASAP7_75t_R)
 1036.6 1036.6   clock network delay (propagated)      <- u_distributor/pin_data[446]
    0.0 1044.6   clock reconvergence pessimism
 -158.8   slack (VIOLATED)

On the eighth pass's placement with one tree and no padding, the same path shows the cause: the
two clock paths share the port's trunk and the tree's root (wire14200 to clkbuf_0_core_clk, 240 ps
early and 272 ps late), yet a budget that counts from a register's arrival (``-reference_pin``)
earns no reconvergence credit, so the 5 % derates of both sides count over the whole insertion
delay, about 10 % of 900 to 1,000 ps; the capture register's leaf (clkbuf_leaf_70, 21 loads, 52 fF)
adds 141 ps where the reference's adds 87 ps. Every register pair on different branches pays the
same derate below the branch point. The insertion delay is the lever: the trunk from the west
clock port to the tree's root alone is five long-wire buffers (184 ps early and 207 ps late on the platform's estimate), the eight buffers
behind the port 135 ps, and the padding about 100 ps more.

Setup: the worst path at global route runs from ``u_fifo3/head_index[1]`` (launch clock 1,004.6 ps)
through the merge's selection to the enable of a merge clock gate, ``u_merge/_7735_`` (its clock
737.6 ps, one stage above the registers, 48.2 ps of reconvergence credit, 61.9 ps of gate setup):
-146.4 ps. The registered take removed the path back to the far FIFOs' pointers; the forward path
from a far FIFO's head into the merge's gate enables remains one cycle long across the strip. The
next worst come from ``pk_ready`` into the same gates (-134.6 ps after the tree), whose budget
counts from the registers' mean arrival, 186 ps after the gates' clock.

Scratch trials
--------------

Both on this pass's placement, each in a build folder of its own, 6 threads:

- No padding, constraints read again on the platform's estimate (the first stage plus that read):
  after the tree -75.2 ps and -142.5 ps, 93,361 cells, as stage 1; reading the constraints again
  does not move hold.
- Clock nets on M5 to M7 for the global route (``MIN_CLOCK_ROUTING_LAYER``), the tree built and
  hold repaired on the M5 estimate, no padding: after the tree -77.4 ps and -65.7 ps (87,401 cells,
  RSZ-0060); at global route -137.8 and -66.9 ps, repaired -145.7 and -86.6 ps, overflow 0, M5
  usage 6.5 % (6.4 % in stage 4). The hold figures after the tree are on the M5 estimate, not the
  platform's.

Decision
--------

No tree stage of this pass beats the eighth pass at global route, so no detailed route ran. The
committed flow is that of tree stage 4. The next pass takes the causes above: the merge's gate
enables and the far FIFOs' heads (a register stage between each FIFO's head and the merge, or the
merge's output registers ungated), and a shorter insertion delay (the trunk on upper layers with
larger buffers, the port delay and the padding reconsidered), judged after the tree and at global
route on the platform's estimate.

Slice rebuild
-------------

Beside this pass the slice was rebuilt from an empty build folder by ``make slice-place`` and
``slice-gds`` at 6 threads, then ``slice-views`` at 4, as ``make signoff`` now does with fixed
counts (flow/threads.mk). The first attempt's tree stage split the slice's clock gates as ICGx1,
which run B had not done: the flow's variables carry synthesis's ``CLOCK_GATE_CELL`` into every
stage, and the tree code read that name. The split now reads ``TREE_GATE_CELL``, which only the top
sets (48940a6). The second attempt, on the flow of 48940a6, equals run B stage by stage (place
+19.3 ps, tree +1.6 and +17.2 ps, global route +17.7 and +20.0 ps, final +15.9 and +10.1 ps, 44,712
cells), and its GDS equals run B's shape for shape (KLayout LayoutDiff). Since the tree code had
changed by then (4a7e3a4, the top's padding and groups, which the slice does not ask for),
``slice-views`` found the tree stage's inputs changed and ran it and every later stage again, at 4
threads: that final DEF, netlist, LEF and slow and fast Liberty are byte-equal to run B's. Its
typical Liberty differs from run B's (an output pin capacitance of 0.2227 fF against 0, arcs about
23 ps faster); the cause was not read.

DRC item M4.W.3 at the top
--------------------------

With the RAMs' LEF pins no longer drawn into the top's GDS (2caf226), M4.W.3 over the slices'
counter RAMs returns, as in the sixth pass (1,442 markers). The sixth pass's marker at (719.59,
147.63) um lies on the M4 landing of ``VIA_via4_5_216_96_2_1_250_58``, 0.216 by 0.096 um, one of the
slice's via arrays onto a RAM's M4 supply pin, which the RAM's empty layout does not draw. In the
slice's own recorded run (run B) the same RAM region, ``u_store/g_set[0].g_bank[1].g_half[1]``, has
854 separate M4 shapes with 14.9 um2 in the slice's GDS and 29 shapes with 46.3 um2 in signoff's
window of it (``drc/window49.gds``): signoff draws the RAM's LEF geometry into the slice's windows,
and M4.W.3 passes there. In the top's windows the same RAMs stand inside the slice's cell and
nothing is drawn over them. signoff/pending lists this as a tool item.
