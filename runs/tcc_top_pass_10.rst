tcc_top: tenth pass, registered FIFO fronts, an ungated merge and a tree on M5 to M7
=====================================================================================

This pass built the top on the RTL and flow of b2362ed (the changes below, taken from the ninth
pass's global route, runs/tcc_top_pass_9.rst) and on the slice's signed-off run B views (a copy of
``build/tcc_slice`` of tcc_slice_pass_8.rst, run B), in a build folder of its own. Placement ran at
12 threads, the tree and global route at 8, the detailed route at 12 (flow/threads.mk).

What changed against the ninth pass, and why:

- RTL, record FIFO: the front that the merge reads (four valid bits, the flags of four words, the
  data of two) is loaded into registers at each edge from the ring as it stands after that edge.
  Read behind the head index, the far FIFO's head reached the merge's output registers 116 ps late
  and its clock gate enables 146 ps late at the ninth pass's global route. The outputs are those of
  before cycle for cycle.
- Synthesis leaves the merge's registers ungated (``CLOCK_GATE_SKIP_MODULES``): each group loads on
  ``pk_ready`` or on the grant of the same cycle, and the worst path and nine of the twenty worst at
  the ninth pass's global route ended at the merge's gate enables.
- RTL, distributor: the next window number has a register of its own, so ``cnt_valid`` only
  selects it; the sum with the accept as carry had put six gates of a carry chain between the pin
  and the window registers (-145.7 ps on the ninth pass's scratch tree with clocks on M5 to M7).
  The distributor's bench asserts the register at every window end.
- Tree: clock nets route on M5 to M7 and the tree is built and hold-repaired on M5's estimate;
  chains to the slices' clock pins take a buffer every 150 um (60); six buffers behind the clock
  port (eight); hold margin 15 ps (25) and hold buffers up to 35 % of the cells. Two scratch tree
  stages on the ninth pass's placement chose these (below).

Scratch tree stages on the ninth pass's placement
-------------------------------------------------

Both on the ninth pass's RTL and placement, clock nets on M5 to M7, the tree on the M5 estimate,
no buffers behind the port, 6 threads each (after the tree; at global route)::

  A, early leaves padded:   -78.0 ps / -55.2 ps;  -133.9 ps / -65.4 ps
  B, no padding:            -39.3 ps / -55.7 ps;   -78.7 ps / -96.9 ps

Both stopped hold repair at its buffer limit (RSZ-0060, about 14,600 buffers at the 25 ps margin):
about 15,000 endpoints, most of them scan inputs, lay inside the margin alone. In both the east
slice's clock pin came late (+50.0 ps in A, +117.8 ps in B), since no chain from the trunk reached
it in time. The worst setup paths were those that the RTL changes above remove. A, the padded tree,
moved hold by 10.2 ps from the tree to global route, B by 41.2 ps, so the pass took A's tree.

Flow figures
------------

From the stage reports (setup slack and TNS at SS, hold slack at FF; the ``cts`` row is after setup
and hold repair on the M5 estimate)::

  place:                    +4.9 ps,           0 ps,    -3.3 ps, 74,304 cells, utilization 78.9 %
  tree with three port buffers (a1aaf17), stopped once built:
    cts_built:            -319.7 ps,   -128,753 ps,  -111.8 ps  (east slice's pin +49.0 ps)
  tree with six port buffers (b2362ed):
    cts_built:            -319.7 ps,   -131,019 ps,  -118.1 ps, 76,284 cells, 178 pad buffers
    cts:                   -18.8 ps,       -444 ps,   -21.8 ps, 89,449 cells, 6,598 hold buffers
    global_route:          -44.1 ps,       -249 ps,   -31.0 ps, overflow 0
    global_route_repaired: -45.1 ps,     -1,999 ps,   -61.8 ps, 89,810 cells
    detailed route:        44,288  7,979  6,131  460  211  168  141  117  92  90  90  52  52
                           44  44  44  40  37  33  33  33  17  17  17  17  (25 rounds, 66 min)
    vt_eco_input:          -33.7 ps,       -593 ps,   -51.8 ps
    final:                 -15.6 ps,        -53 ps,   -51.8 ps, 89,810 cells, SLVT 14.2 %

The ninth pass read -134.6 and -108.0 ps after its tree and -146.4 and -99.0 ps at global route;
the eighth ended at -90.1 and -75.2 ps at its final stage.

Slice clock pins against their targets (FLW-0778, M5 estimate, SS): +2.8, +5.2, +9.4 and -1.1 ps,
at 412.8, 415.3, 421.4 and 409.3 ps; at FF the pins arrive at 219.1, 228.2, 250.5 and 278.6 ps, the
east pin's chain of five buffers from the first port buffer about 50 ps after the others. The
registers arrive at 689.4 ps (below gates) and 685.8 ps (the others) at SS on the estimate.

Hold repair after the tree found 7,376 endpoints under its 15 ps margin (18,680 at 25 ps in the
scratch stages) and stopped at -17.3 ps on one scan input of the distributor's queue after 6,598
buffers, with no buffer limit reached.

The detailed router ended at 17 violations (34 in the eighth pass), all on M6 over the macros of
``u_fifo2`` beside the merge (x = 413 to 432 um, y = 25 to 33 um): 14 shorts and 3 spacing
violations against VDD or VSS, at the landings of the grid's M5-to-M8 stacks in the band over the
macro, which the ninth pass lowered from 12.96 to 8.64 um. The eighth pass's 33 were on the inner
macros of ``u_fifo1`` and ``u_fifo2``.

What the routed top shows
-------------------------

Clock arrival at every register clock pin of ``core_clk`` (16,985 pins), on the tree's M5 estimate
after the tree and on the global route's parasitics, read in an OpenSTA session of its own on the
saved databases (a measurement outside the flow, not committed)::

               estimate (p5, p50, p95)    global route (p5, p50, p95)
  SS:          660   706   730 ps         704   746   818 ps
  FF:          362   383   395 ps         391   410   456 ps

Global route moves most pins by 20 to 30 ps at FF, and the pins of one leaf by about 90 ps:
``clkbuf_leaf_82_core_clk``, 21 sinks spread from x = 376 to 456 um at the strip's south edge, with
194 um of global route (the other leaves read 100 to 147 um). Its sinks are the register groups of
the new ungated registers there, the heads and second words of ``u_fifo1`` and ``u_fifo2`` and the
merge's output, skid and spare registers. Scan-in paths from the registers of neighboring leaves
into these then miss hold by up to 61.8 ps at global route; those paths are the worst hold at every
later stage.

The worst setup paths after the threshold-voltage ECO are port paths: ``cnt_ready`` (-15.6 ps) and
the pin registers of ``cnt_data`` (-9.0 ps), whose budgets count from the register nearest the
mean arrival while the distributor's registers at the west end clock earlier, then the merge's
window counter and take (-9.9 and -8.5 ps).

Signoff
-------

``signoff run signoff/tcc_top.toml --record -j 10`` ran twice on this pass's GDS, from a checkout at
b2362ed. The first gave SIGNOFF FAIL, 21 passed: gatesim and electrical failed only because their
pending rows (the eighth pass's slew, the ``reset_again`` run on the old netlists) no longer had
anything under them, and levels found no report of the slice's own run in that build folder. With
those rows removed, the slack, clocks, routing, lvs and drc rows rewritten with this pass's figures,
and the slice's recorded run B report beside the top's, the second, recorded run (54 min) gave::

  SIGNOFF FAIL tcc_top (not signed off): 23 passed; failed: ir;
  open: routing, drc, lvs, slack, clocks

- slack: setup -16.0 ps at SS in func, slices_off and bist (46 of 36,692 endpoints, ``pk_ready`` to
  ``u_merge/skid_beat[265]``; +87.3 ps at TT); hold -34.6 ps at SS, -44.8 ps at TT, -51.3 ps at FF
  (698 endpoints at FF), ``u_fifo2/slot_data[2][29]`` to ``u_fifo2/slot_data[3][22]/SI``.
- clocks: port skew 70.6 ps at SS (525 of 1,353 port registers, ``u_merge/skid_beat[229]`` at
  769.5 ps against a mean of 698.9 ps); clock slew 61.0 ps at TT on 4 of 17,037 pins; clock latency
  698.9 ps, clock skew 137.7 ps.
- routing and lvs: the 17 violations above; lvs traces the rest, and its 4 shorts are those
  violations. drc: M6.AUX.3 (6) at the same place, M4.W.3 (1,442) as the tool item.
- ir: VDD 1.60 %, VDD_SW 0.52 %, VSS 2.09 % (14.7 mV, over the 2.0 %, at ``u_fifo1``'s inner macro),
  now with the slices' power counted: 324.6 mW, of it 287.8 mW in the slices and RAMs. The VSS row in
  signoff/pending was added after this run; a partial run (``--only ir``, its own output folder) then
  read the item as open under that row.
- Passed: lock, size, placement, structure, bench, design, equiv, coverage, crossings, grid, macros,
  gatesim (24 of 24), parasitics, electrical (25 of 25), corners, power, rtl, exceptions,
  constrained, sdc, mutants, levels, goals.

Own checks on the same final netlists (the make targets with this build folder): scan shift passes
on all 24 chains at iso_en 4'b0000 and 4'b1111 and its self-test's broken copies fail; both
four-state simulations pass and the clamps-open case fails (1,104 failures); SLVT share 14.20 % at
the top, 25.28 % in the slice; flat timing on the flow's netlists and SPEF reads setup -19.9 ps at
slow in func, slices_off and bist and hold -51.3 ps at fast in every mode. The IR maps
(runs/tcc_top_ir_*.png) are drawn from the recorded run.

After this pass
---------------

Two RTL changes followed, each through the unit benches (17 of 17) and signoff's bench, coverage
and mutants, with no layout built on them yet:

- Each FIFO registers the memory test's controls beside its macros (d4330b2): the sequencer's read
  address reached ``u_fifo2``'s macro 44.1 ps late at global route (the worst setup path there;
  the threshold-voltage ECO recovered it). Every read, write and check moves by the same cycle, and
  the sequencer's four-cycle drain after the last read covers the last check.
- Each FIFO head slot loads under its own enable again (4e9a781). Written as the slot's next value
  in this pass's RTL, all 670 slot flops of each FIFO were synthesized without an enable, so without
  a clock gate; the RTL of 4e9a781 synthesizes to 72,061 cells and 340 clock gates (70,771 and 320
  in this pass).

The next pass takes the causes above: bound each leaf's wire in the tree stage (one leaf of 194 um
of global route made the late registers of the hold and port-skew misses), repair hold on the
global route's parasitics (off since the sixth pass for its run time; this pass left 698 endpoints
under zero at FF), and keep the merge's port registers, which ``pk_ready`` reaches, on leaves near
the mean arrival. The detailed router's 17 violations lie over ``u_fifo2``'s macros beside the
merge, where the grid's stacks stand in the band over the macro.
