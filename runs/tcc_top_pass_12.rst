tcc_top: twelfth pass, clock balance and hold ECO on the eleventh pass's routed database
=========================================================================================

This pass starts from the eleventh pass's routed database and threshold-voltage swaps (RTL 4e9a781,
flow of 58c9843 up to the routed database; runs/tcc_top_pass_11.rst) and adds two stages between the
threshold-voltage stage and the final stage: the hold ECO (``flow/common/hold_eco.tcl`` with
``flow/common/clock_balance.tcl`` and the settings in ``flow/tcc_top/eco_settings.tcl``) and a second
threshold-voltage ECO on its routed database (``flow/common/vt_eco.tcl`` with ``VT_ECO_SOURCE``),
whose swaps the final stage applies as well. Every stage before them has the same inputs as in the
eleventh pass (their stamps were run and did not change; the threshold-voltage stage ran again
after its script changed and wrote the same 274 swaps), so ``make top-gds`` (flow of 430dc3d, with
``TOP_SLICE_VIEWS`` at a copy of the slice's final views of the same content) ran only these stages,
the final stage and the GDS. The slice is the eleventh pass's (its eighth pass's run B).

Diagnosis on the eleventh pass's final database
-----------------------------------------------

Read with OpenROAD on ``final.odb`` and ``final.spef`` at both corners (the flow's own timing, which
read hold -70.2 ps at FF as signoff did).

- The worst hold path, ``u_fifo2/slot_data[2][15]`` to ``u_fifo2/slot_data[2][2]/SI`` (-70.2 ps at
  FF), is a scan-in path between two registers of one FIFO on two clock gates that share their
  input net. The launch comes through ``clkbuf_leaf_169`` and the gate ``_12556__group7`` at
  436.5 ps; the capture through ``clkbuf_5_18_0`` with three pads, ``clkbuf_leaf_240`` (49.3 fF,
  102.5 ps with its input wire) and the gate ``_12556__group8`` (68.8 ps) at 601.7 ps. The net
  ``clknet_leaf_240`` runs from the leaf at x = 403 um to sinks at x = 377 to 451 um and detours on
  M3 to M5 down to the die's south edge (y = 0.5 to 3 um), which the tree's M5 estimate does not
  see.
- Each leaf's mean register arrival at SS against the mean of all 17,057 registers (789.2 ps; 5th
  to 95th percentile 766.2 to 821.2 ps): 275 leaves from -69.0 to +70.3 ps, 90 % within +/-20 ps.
  The six earliest (-57 to -69 ps) are the leaves that also clock a FIFO macro; the latest are the
  children of ``clkbuf_5_18_0`` (``clkbuf_leaf_170``, ``239``, ``240``, ``241``: +43.6 to
  +70.3 ps) and the merge's leaves ``clkbuf_leaf_227`` to ``233`` with four pads each (+32.9 to
  +44.0 ps).
- The setup misses (-26.6 ps, ``cnt_valid`` to ``u_distributor/window[14]``) are captured on
  ``clkbuf_leaf_73``, one of the early leaves (capture at 630 ps against the budget's reference at
  the mean).
- The eleventh pass's trial of the hold ECO (no clock change) stopped at -26.5 ps on the same
  scan-in path and -29.2 ps on paths from ``pk_ready`` into the merge: hold repair keeps only the
  worst setup slack, so it cannot add delay where setup is already the worst, and the incremental
  global route then failed on congestion (GRT-0116).

What the stage does
-------------------

1. Clock balance on the routed wires' extraction (the threshold-voltage stage's): a parent buffer
   whose leaves are late as a whole (median over ``CLOCK_LATE_PS``, 30 ps) loses pads from the end
   of its chain, as does a late leaf; an early leaf (over ``CLOCK_EARLY_PS``, 20 ps) gains BUFx2
   pads of about 24 ps; on the six leaves that also clock a FIFO macro the registers are split onto
   a buffer of the leaf's own master, the first of their pads, and the macro keeps its branch.
2. Setup repair to a 10 ps margin, then hold repair to 10 ps at FF keeping 5 ps of setup.
3. Legalization of the new and resized cells alone, then the wires of every net whose pins changed,
   of every net of the cells beside them in their row, and of the nets of the pins in
   ``HOLD_ECO_FREE_PINS`` are removed; the incremental global route accepts overflow for the
   detailed router to clear; detailed route.

Flow figures
------------

From the stage's log (``build/tcc_top/logs/hold_eco.log``, setup at SS, hold at FF)::

  hold_eco_input:     setup -26.6 ps, TNS -170.1 ps, hold -70.2 ps, 91,827 cells
  clock balance:      26 changes; leaf means -20.9 to +30.8 ps about 788.8 ps
  hold_eco_balanced:  setup -26.0 ps, TNS -53.6 ps, hold -48.2 ps
  hold_eco_setup:     setup +11.1 ps (37 cells resized, 1 buffer), hold -48.2 ps
  hold_eco_repaired:  setup +6.2 ps, hold +10.0 ps (904 endpoints), 93,285 cells
  routing:            1,496 cells new, resized or moved, 1,539 beside them; 4,908 nets

The clock balance's changes: ``clkbuf_5_18_0`` two pads out (48.8 ps); leaves 227, 228, 231, 232
and 233 two pads out each, 11, 12, 229 one each; leaves 6, 47, 58, 128, 141, 146, 147, 151 and 236
one pad in, 171 and 237 two; leaves 72, 73, 87, 111, 126 and 127 split from their FIFO macro with
one or two pads.

Trials to legalization on copies of the routed database (4 threads, not recorded in runs.csv):
clock balance at 20 ps both ways without setup repair gave hold +10.0 ps but took the setup TNS
from -213 to -846 ps at -26.6 ps; at 38 ps late with setup repair, setup +0.1 ps and hold +10.0 ps
with 1,621 new cells; at 30 ps late, 1,432 new cells.

Detailed route. Two runs of the stage stopped ten minutes into the first round with DRT-1231
("does not have access point") on the scan-enable pins of ``u_distributor/cin_data[466]`` and
``u_distributor/g_queue[3].g_entry[1].entry_value[5]``, flops that the ECO did not touch, the second
one with the nets of the 1,539 cells beside the new ones rerouted as well; the stage's retry did not
find the pins in its log, which the tool had not yet written. The third run freed those two nets
first; its router stopped in the first round on ``u_merge/skid_beat[82]/SI``, whose net the retry
then freed, and in the third round of the next attempt on
``u_distributor/g_queue[3].g_entry[5].entry_value[85]/SI``, which the retry's reading of the log
missed; it was stopped. The fourth run freed all four nets first (``HOLD_ECO_FREE_PINS``), ran
``pin_access`` before the router (it found the same 748 unique instance patterns and 6,732 pins as
the router's own step, so it changes nothing but costs 2.7 minutes), and routed the 4,912 nets to
zero violations::

  8068  740  344  12  8  5  4  4  0   (9 rounds, 32 min on 12 threads; the stage 47 min)

Threshold-voltage ECO on the hold ECO's database (``vt_eco_hold``, 8 threads): on the extracted
routed wires setup read -27.3 ps (TNS -1,463.4 ps), all on paths from ``pk_ready`` into the merge's
skid and spare registers, where the hold ECO's estimate had read +6.2 ps; hold +3.6 ps. Two rounds
swapped 118 cells to SLVT: setup +2.6 ps, hold +3.8 ps, no swap undone for hold.

Final stage: setup +2.6 ps, TNS 0, hold +2.2 ps at FF, 93,285 cells (1,458 more than the eleventh
pass), SLVT 15.8 %.

On the final database the port registers' clock arrivals (OpenROAD, the 2,299 core-clock registers
reached from or reaching a data port through logic, a wider set than signoff's) lie within -30 and
+42.0 ps of their mean at SS (``u_merge/skid_beat[183]``) and within +30.6 ps at FF; on the
eleventh pass's final database 200 of them lay more than 38 ps from it, up to +60.8 ps.

Signoff
-------

``signoff run signoff/tcc_top.toml --record -j 12`` ran once on this pass's GDS (48 minutes), from a
checkout at 121fa25, whose pending file no longer has the slack and clocks rows::

  SIGNOFF FAIL tcc_top (not signed off): 25 passed; failed: routing, drc, lvs, parasitics;
  not applicable: frozen, antenna, rebuilt, faults, record

- slack: passes, 81 of 81 items, for the first time at the top. Setup +4.0 ps at SS (``cnt_valid``
  to ``u_distributor/window[14]``), +117.3 ps at TT, +175.6 ps at FF; hold +20.3 ps at SS, +9.5 ps
  at TT and +1.6 ps at FF (``pk_ready`` to ``u_merge/out_beat[38]``), in func, slices_off, shift
  and bist. The eleventh pass read setup -22.8 ps and hold -70.2 ps.
- clocks: passes, 32 of 32. Port skew 40.1 ps at SS (``u_merge/skid_beat[183]`` at 777.1 ps
  against a mean of 737.0 ps), 35.0 ps at TT, 34.2 ps at FF, all under 44.45 ps (eleventh pass
  57.6 ps on 9 registers); clock slew 59.3 ps at TT against 60 ps.
- ir: passes, VDD 1.59 %, VSS 1.93 %, VDD_SW 0.52 % (as in the eleventh pass); power 325.1 mW.
- routing, lvs, parasitics fail on the same four nets: ``u_merge/net17066``, ``net15997``,
  ``net15998`` and ``u_merge/net20774`` do not reach a pin (for example ``place15999/Y`` on M1 at
  346.826, 11.844 um does not reach ``place15998/A``), two of them short to the inside of a filler
  cell, and they carry M1 spacing and minimum-area markers. The hold ECO's router counted no
  violation on them, and the final extraction warned RCX-0114 on three. drc fails on one M1.A.1
  marker on ``u_merge/net20774`` and stays open on the tool item M4.W.3 (1,442 markers, unchanged;
  a ``--only drc`` run with signoff 1.6d on the eleventh pass's GDS gave the same). The cause of the
  broken wires is not read. ``flow/common/route_fix.tcl`` removes their wires and routes them again;
  a trial on 3 threads had not finished its detailed route when the session ended, so it is not in
  the chain (``TOP_ROUTE_FIX`` 0). These items are now rows of ``signoff/pending``.
- Passed besides: lock, size, placement, design, structure, bench, equiv, coverage, crossings,
  gatesim (24 of 24), grid, power, macros, electrical, corners, mutants, rtl, exceptions,
  constrained, sdc, levels, goals.

Own checks on this pass's netlists: scan shift passes (the slice's 4 chains of 1,032 or 1,033 flops
and the top's chains at both ``iso_en`` values; the self-test's broken copy fails as it must);
both four-state simulations pass (the clamps-open case fails with 1,104 failures as it must); SLVT
share 15.77 % at the top (93,285 cells) and 25.28 % in the slice. Flat timing (``make flat-timing``,
2 threads) failed its parasitics check on the same four nets in every session that had ended when
the session's work was landed; it read setup +7.2 ps at slow and hold -15.0 ps (func) and -10.6 ps
(slices_off) at fast, hold inside the slices being worse across the hierarchy than in the slice
alone. The IR maps were drawn again from this run.

Next
----

- Route the four nets again (``TOP_ROUTE_FIX=1``), find why the ECO left their wires apart from
  their pins, and run signoff again: with routing, LVS, parasitics and M1.A.1 clean the top is open
  only on the M4.W.3 tool item.
- Hold at FF is +1.6 ps and the clock slew 59.3 ps against 60 ps: little margin.
