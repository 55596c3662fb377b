Eighteenth top build: hold repair on the setup ECO's routed database
=====================================================================

The seventeenth build's folder survived into this session. Its clone was moved from dbecad1 to
the commits below, and the stages ran on with no other large job beside them: the routed hold
ECO's two stages at 12 threads, its threshold-voltage ECO, the final stage and the GDS at 8. The
figures here are from that folder.

Every stage up to the register threshold-voltage ECO kept its stamp, except the setup ECO's:
1e8e88c had changed one comment in flow/common/setup_eco.tcl (three pins to two). That stamp was
written again for the new text by running flow/scripts/stamp.sh outside make, and the setup ECO's
database of dbecad1 was kept. Every
other input of the stages below is at the commit that they name.

Routed hold ECO
---------------

6ee523a adds flow/common/routed_hold_eco.tcl. It takes the setup ECO's database with the register
ECO's swaps (none in this build), times it on the parasitics that the register stage extracted from
the same wires, and puts hold buffers on the endpoints under 4 ps at FF, keeping setup at 2 ps.
It legalizes only the new cells, with one free site on each side, and takes the wires off only the
nets whose pins changed and the nets of the new cells::

  routed_hold_eco_input     setup +5.3 ps, hold -11.9 ps (25 endpoints under 0, the
                            worst u_fifo2/slot_data[3][122]/SI; reports/routed_hold_eco_input_hold.rpt)
  repair                    49 endpoints under the margin, 52 hold buffers
  routed_hold_eco_repaired  setup +5.3 ps, hold +4.0 ps, 90,768 cells
  legalization              52 cells, at most 1.0 um, no other cell moved
  nets                      104 nets freed, none of them a clock net

Two first starts stopped on faults of the new scripts: the route stage read no settings (fixed in
d1e4fa9), and the attempt number was not given to the tool (fixed in 7225957, which also makes the
placement and the route two make targets).

The route (flow/common/eco_route.tcl) runs each attempt in a session of its own. Its first attempt
stopped in the router's first round, 2 minutes into it, on three pins of untouched registers in
``u_distributor``::

  [ERROR DRT-1231] Pin u_distributor/g_queue\[2\].g_entry\[9\].entry_value\[1\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_distributor/g_queue\[3\].g_entry\[2\].entry_value\[63\]$_DFF_P_/D does not have access point
  [ERROR DRT-1231] Pin u_distributor/g_queue\[3\].g_entry\[10\].entry_value\[51\]$_DFF_P_/SE does not have access point

The third is the pin that stopped the seventeenth build's hold ECO. None of the 104 freed nets is
near them. A scratch session (not committed) ran ``pin_access`` on the same database and found a
preferred access point on each of the block's 323,780 pins of routed nets, these three included.
All seven registers that have stopped an ECO route so far are SDFHx1 cells of LVT, in both
orientations and on both track offsets. The cause was not found.

1c6f99c makes the route's retry route more of the block: after a first stop every signal net loses
its wires, the clock nets keep theirs so that the tree's arrivals, on which the hold repair was
timed, stay, and a new global route gives guides; after a second stop every net would lose its
wires. The second attempt::

  global route     88,924 nets freed, no overflow, 911,463 um
  detailed route   38,664, 4,723, 2,879, 211, 39, 12, 12 and 0 violations at the ends of its
                   eight iterations, 70 minutes, peak 24.4 GB

Threshold-voltage ECO and final stage
-------------------------------------

3feaa4e adds a threshold-voltage ECO on the routed hold ECO's database (flow/common/vt_eco.tcl,
swaps kept only where hold stays at 0 or more), whose swaps the final stage applies::

  vt_eco_routed_hold_input  setup -2.8 ps (TNS -2.8), hold +1.1 ps
  vt_eco_routed_hold        4 cells to SLVT in u_merge, setup +7.0 ps, hold +1.1 ps
  final                     setup +7.0 ps (TNS 0.0), hold +1.1 ps, 90,768 cells, SLVT 14.4 %

The signal nets' new wires took setup from +5.3 to -2.8 ps; the kept clock wires held hold at
+1.1 ps against the +4.0 ps that the repair left on the old ones.

Recorded signoff
----------------

A first ``make signoff-top SIGNOFF_JOBS=12`` at 3feaa4e was stopped after 17 minutes, once its
slack check had ended: 81 of 82 items passed, and the only miss was the pending row of the hold miss,
under which nothing failed any more ("remove the row"). The row went (e6d3ffb), and the
whole recorded run started again:

``make signoff-top SIGNOFF_JOBS=12`` at e6d3ffb in the same build folder as the slice's run
(about 54 minutes, beside the views below)::

  PASS  bench        16 of 16 items passed
  PASS  crossings    15 of 15 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        81 of 81 items passed
  PASS  power        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           3 of 3 items passed
  PASS  clocks       32 of 32 items passed
  PASS  routing      6 of 6 items passed
  OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 1442 ... [open: tool: ...]
  SIGNOFF OPEN tcc_top (not signed off): 28 passed; open: drc

and the other checks (lock, size, placement, design, structure, grid, equiv, coverage, macros,
parasitics, electrical, corners, rtl, exceptions, constrained, sdc, levels, goals) pass. Figures
(runs/signoff.csv): setup +3.31 ps, at SS from ``pk_ready`` to ``u_merge/skid_beat[221]``; hold
+1.1 ps, at FF at ``u_fifo2/u_ram_high/u_macro``; power 324.8 mW (each slice counted with the
57.02 mW of its own run); static IR VDD 1.60 % (11.2 mV at ``u_fifo0/u_ram_high/u_macro``), VSS
1.93 % (13.5 mV at ``u_fifo2/u_ram_low/u_macro``), VDD_SW 0.52 % (3.6 mV); about 149,950 timed
endpoints. The tool item M4.W.3 was tried again and gave the same 1,442 markers.

The top is not signed off: SIGNOFF OPEN is not SIGNOFF PASS, and the open item is the tool item
that signoff/pending gives.

Own checks
----------

``make scan-shift xprop vt-share slice-geometry NUM_CORES=2`` and ``make flat-timing NUM_CORES=3``
at 3feaa4e, beside the first signoff run::

  scan shift           PASS, 0 failures (482 s); self-test PASS
  four-state           both simulations pass; the clamps-open case fails as it must (1,104 failures)
  SLVT share           slice 25.28 %, top 14.39 % (90,768 cells)
  slice geometry       6 of 6 pass
  flat timing          passes: between registers, setup +11.8 ps at slow and hold +1.1 ps at
                       fast in func, slices_off and bist; in shift +644.4 ps and +1.1 ps

Views, IR maps and picture
--------------------------

``make views NUM_CORES=2`` at e6d3ffb wrote the hand-off views of both levels from their final
databases (build/views/), one corner a session, and checked every file against its database: 45
checks, every one passed at both levels. ``make ir-maps`` drew runs/tcc_top_ir_VDD.png,
runs/tcc_top_ir_VDD_SW.png and runs/tcc_top_ir_VSS.png from the recorded run's drop (VDD worst
11.2 mV, VDD_SW 3.61 mV, VSS 13.52 mV). ``make top-gds-picture`` drew runs/tcc_top_final_18.png.

Not run
-------

``make signoff`` from a clean checkout, and the routed hold ECO's third step (every net routed
again), which its second step made unnecessary.
