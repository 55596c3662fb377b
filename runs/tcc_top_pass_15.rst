Both levels from an empty build folder with the register port and distributor mended (first part)
==================================================================================================

The build folder was empty at the start of the session, so both levels were built again from
committed files, in a clean clone with its own build folder. The slice's stages ran at 9b1e76a
from 21:30 (``make slice-gds slice-views``); the slice's inputs are the same at 146befe, to which
the clone was moved before the top's stages began (``make top-gds`` from 23:07). 146befe carries
the register port's ready flags and the distributor's pending-flush flag (03b4e9c, 8f56a46), and
the hold ECO's retry that takes the pins without access point from the router's error (f1b3a6f).
``make signoff-slice SIGNOFF_JOBS=4`` ran beside the top's stages. The session ended before the
top's stages did, so this record covers what finished.

Slice
-----

The slice's final stage read setup +18.2 ps, hold +11.7 ps, 44,714 cells and 25.3 % SLVT, the
netlist that the start of the fourteenth build at 32fb447 gave, not run B's 44,712 cells (README,
weaknesses). The views moved 284 clock-to-output tables by up to -15.3 ps at FF and set all 706
input checks as measured (FLW-0768, FLW-0771).

Its recorded ``signoff`` run (at 146befe, ``-j 4``, 25 minutes) passed every check::

  PASS  slack        54 of 54 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS tcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +16.8 ps, hold +11.3 ps, 57.02 mW and 23 figures written to runs/signoff.csv.

Top
---

From the stage logs (setup at SS, hold at FF; the fourteenth build in brackets)::

  place                  setup  +25.8 ps,                 hold  -1.7 ps, 73,828 cells  (+21.0, -2.6)
  cts                    setup  -21.5 ps (TNS -2,562.0),  hold +10.6 ps, 89,937 cells  (-24.9 / -141.2, +9.1)
  global_route           setup  -52.6 ps (TNS -7,137.9),  hold -50.3 ps                (-45.2 / -4,228.7, -32.8)

The first global route needed all 30 of its extra rounds to clear its overflow (0 / 0 / 0 in its
own table, 993,261 um in 11 min 18 s). repair_design then found 253 slew violations, resized 32
cells and inserted 349 buffers, and the incremental route after the legalization was still in the
global router's maze rounds (``FastRouteCore::mazeRouteMSMD`` under ``endIncremental``, read from
the running process) more than 70 minutes later, and still at 02:03, when it was stopped.

Diagnosis of the global route
-----------------------------

A separate global route of the same clock-tree database, with no congestion round
(``global_route -congestion_iterations 0 -allow_congestion``, a scratch session, not recorded in
runs.csv), reads where the first route had to work::

  Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
  M2        804684   324005   40.26%      2 /  0 /  150
  M4       1265881   479467   37.88%      5 /  0 /  254
  M6        925103    95064   10.28%      8 /  0 / 1916
  Total    6347076  1365928   21.52%     16 /  7 / 2337

711 of its 718 congested gcell groups are horizontal, all in the strip below the slices, in a band
at y = 20 to 40 um, and the sources that the report names are mostly in the merge (2,595), FIFO 2
(1,392) and FIFO 1 (660). Cell density in 20 um tiles there is at most 52 %, and the tiles with no
cells in that band are the FIFO macros, so the horizontal wires that cross the macros' rows must
pass over them, where M6 is the first horizontal layer free of the macros' obstructions. M5 and M7
carry 6.5 % and 0.3 %. The cause is thus the floorplan of the strip, not the cells' density; the
fourteenth build routed the same floorplan, from another placement, in 17 minutes, so the band is
at the edge of what routes. The band needs more horizontal room over the FIFO macros, which the
last trials below give by taking the reserve off M6.

A second scratch session from the same clock-tree database ran the stage's own script with each
incremental route after a repair replaced by a whole route with the same 30 congestion rounds. It
repeated the first route to the figure (0 overflow after 30 rounds, 11 min 51 s) and the same
repair_design (253 slew violations, 32 cells resized, 349 buffers), and the whole route after it
ended with overflow left::

  M5       1135232    98112    8.64%      1 /  1 /    6
  M6        925103    97370   10.53%      3 /  0 / 1040
  M7       1092260     9695    0.89%      0 /  1 /    1
  Total    6346201  1394961   21.98%      4 /  2 / 1047
  [ERROR GRT-0116] Global routing finished with congestion.

So the repaired placement does not route within the stage's rounds, and the incremental route
would at best have ended on the stage's overflow error. The run was stopped at 02:03, 2 h 10 min
into the stage.

Two more scratch sessions from the same database took M6's capacity adjustment from 0.10 to 0,
since M6 is the first horizontal layer over the FIFO macros and carries 10 % of the demand. With
whole routes after each repair, the first route ended without overflow after 12 rounds (2 min
46 s), repair_design found 181 slew violations (211 buffers) and every route after it ended without
overflow. With the stage's own incremental routes, the whole stage ended without overflow in
14 minutes::

  global_route           setup -59.3 ps (TNS -10,225.5 ps), hold -17.4 ps
  global_route_repaired  setup -56.0 ps (TNS -12,968.9 ps), hold -12.4 ps, 90,148 cells

against -55.2 / -38.9 ps in the fourteenth build. The top's settings now leave M6 at 0; the detailed router has not yet run on such a route.

Not run
-------

The rest of the global-route stage, detailed route, both threshold-voltage ECOs, the hold ECO
with its new retry, the final stage and GDS, the top's views, the top's recorded signoff and the
own checks. If the build folder survives into the next session, ``make signoff`` restarts from the last
stage whose inputs are unchanged (the clock tree's database), and the global route then runs with M6 at 0.
